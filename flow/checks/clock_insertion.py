"""Prints the insertion delay of each clock in each mode and corner of a sign-off run: the
mean, earliest and latest arrival of the clock at the level's registers after its pin, read
from the sink rows of the run's timing tables. The integration notes take their clock table
from it."""
import argparse
import pathlib
import sys


def sinks(table):
    arrivals = {}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "sink":
            continue
        try:
            clock, arrival = fields[1], float(fields[3])
        except (IndexError, ValueError):
            sys.exit(f"{table}:{number}: unread sink row {line!r}")
        arrivals.setdefault(clock, []).append(arrival)
    if not arrivals:
        sys.exit(f"{table}: no sink row")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="a sign-off run's folder, such as build/signoff/lpm_top")
    args = parser.parse_args()
    timing = args.run / "timing"
    tables = sorted(timing.glob("*/*/sta.tsv"))
    if not tables:
        sys.exit(f"no timing tables under {timing}")
    print("mode\tcorner\tclock\tregisters\tmean_ns\tearliest_ns\tlatest_ns")
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        for clock, arrivals in sorted(sinks(table).items()):
            print(f"{mode}\t{corner}\t{clock}\t{len(arrivals)}\t{sum(arrivals) / len(arrivals):.2f}"
                  f"\t{min(arrivals):.2f}\t{max(arrivals):.2f}")


if __name__ == "__main__":
    main()
