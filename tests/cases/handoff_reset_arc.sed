# The fast model gains a setup arc on the core reset pin.
/^ *pin("rst_core_n") {$/,/^ *}$/{
/max_transition/a\
      timing() {\
        related_pin : "clk_core";\
        timing_type : setup_rising;\
        rise_constraint(scalar) {\
          values("-0.5");\
        }\
      }
}
