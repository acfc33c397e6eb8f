s/assign load = (write_accept & group_write\[group\]) | ~srst_n;/assign load = (write_accept \& group_write[group]) | (write_take \& (group == 12)) | ~srst_n;/
