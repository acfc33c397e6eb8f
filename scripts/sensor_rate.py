#!/usr/bin/env python3
import argparse
import csv
import sys

# Units whose clocks pulse on every advancing or bus edge, whatever the pixel rate
PER_CYCLE_UNITS = {"frame control", "register bank", "resets", "clock tree", "fill"}
PER_CYCLE_COLUMNS = {"clock_buffers_mw", "clock_gates_mw", "fill_mw"}


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Estimate the power at sensor rate from the paced run's split.")
    parser.add_argument("--split", required=True, help="the paced run's table by unit and class")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--paced-pairs", type=int, default=1000, help="pairs in one pacing period")
    parser.add_argument("--paced-idle", type=int, default=613, help="idle cycles in one pacing period")
    parser.add_argument("--sensor-mpixel", type=float, default=149.0)
    options = parser.parse_args(arguments)

    paced_mpixel = 2.0 * options.paced_pairs / (options.paced_pairs + options.paced_idle) * 1000.0 / options.period_ns
    ratio = options.sensor_mpixel / paced_mpixel
    if ratio > 1.01:
        print(f"sensor-rate: FAIL the paced run ({paced_mpixel:.1f} Mpixel/s) is slower than the sensor")
        return 1

    per_cycle = 0.0
    per_pixel = 0.0
    rows = 0
    try:
        with open(options.split) as stream:
            lines = [line for line in stream if not line.startswith("#")]
        reader = csv.DictReader(lines, delimiter="\t")
        columns = [name for name in reader.fieldnames if name.endswith("_mw") and name != "total_mw"]
        total_row = None
        for row in reader:
            if row["unit"] == "total":
                total_row = row
                continue
            rows += 1
            total = 0.0
            for column in columns:
                value = float(row[column])
                total += value
                if row["unit"] in PER_CYCLE_UNITS or column in PER_CYCLE_COLUMNS:
                    per_cycle += value
                else:
                    per_pixel += value
            if abs(total - float(row["total_mw"])) > 0.002:
                raise ValueError(f"unit {row['unit']}: classes add to {total:.4f} mW, not {row['total_mw']}")
        if total_row is None:
            raise ValueError("no total row")
        if abs(per_cycle + per_pixel - float(total_row["total_mw"])) > 0.01:
            raise ValueError(f"units add to {per_cycle + per_pixel:.3f} mW, not the total {total_row['total_mw']}")
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"sensor-rate: FAIL {options.split}: {error}")
        return 1
    if not rows:
        print(f"sensor-rate: FAIL {options.split} holds no unit")
        return 1

    paced = per_cycle + per_pixel
    estimate = per_cycle + ratio * per_pixel
    print(f"paced run          {paced_mpixel:7.1f} Mpixel/s  {paced:7.3f} mW")
    print(f"  per cycle                          {per_cycle:7.3f} mW (clock buffers and gates, frame control, register bank, resets)")
    print(f"  per pixel                          {per_pixel:7.3f} mW (stage flops, SRAMs, datapath logic)")
    print(f"sensor rate        {options.sensor_mpixel:7.1f} Mpixel/s  {estimate:7.3f} mW (per-pixel part times {ratio:.3f})")
    print(f"every part scaled                    {ratio * paced:7.3f} mW (a lower bound)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
