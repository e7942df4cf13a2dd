"""Prints the worst setup and hold path of each mode and corner from a sign-off run's timing
reports, as rows for a run record."""
import argparse
import pathlib
import re
import sys


def paths(report):
    text = report.read_text()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split("\n")[0].strip()
        end = re.search(r"Endpoint: (\S+)\s*\n?\s*\(([^)]*)\)", block)
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not (end and group and slack):
            sys.exit(f"unread path in {report}: {block[:200]!r}")
        yield float(slack.group(1)), start, end.group(1), end.group(2), group.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="a sign-off run's folder, such as build/signoff/lpm_top")
    args = parser.parse_args()
    timing = args.run / "timing"
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir())
    if not modes:
        sys.exit(f"no timing reports under {timing}")
    for mode in modes:
        for check in ("setup", "hold"):
            worst = None
            for corner in sorted((timing / mode).iterdir()):
                report = corner / f"{check}.rpt"
                if not report.exists():
                    continue
                for path in paths(report):
                    if worst is None or path[0] < worst[0]:
                        worst = path + (corner.name,)
            if worst is None:
                sys.exit(f"no {check} report in {timing / mode}")
            slack, start, end, kind, group, corner = worst
            print(f"{mode}\t{check}\t{corner}\t{slack:.3f}\t{start}\t{end}\t{kind}\t{group}")


if __name__ == "__main__":
    main()
