"""Antenna check on a merged GDS with a stricter reading of the kit's antenna deck.

The kit's deck takes a net as protected when any diffusion joins it, even one that only a
higher metal reaches. The stricter reading counts each metal's ratio unless a diffusion is
joined on that metal or below, and takes every net as unprotected for rule Ant.b.
"""
import argparse
import sys
import xml.etree.ElementTree as ElementTree

# kit text, stricter text, expected count
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", "{ 'd' => diode, var =>", 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def write_deck(kit_deck, out):
    with open(kit_deck) as file:
        text = file.read()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            sys.exit(f"FAIL antenna deck: '{old}' found {found} times in {kit_deck}, expected {count}")
        text = text.replace(old, new)
    lines = text.split("\n")
    script_lines = [i for i, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(script_lines) != 1:
        sys.exit(f"FAIL antenna deck: {len(script_lines)} script_dir lines in {kit_deck}, expected 1")
    deck_dir = kit_deck.rsplit("/", 1)[0]
    indent = lines[script_lines[0]].split("script_dir")[0]
    lines[script_lines[0]] = f"{indent}script_dir = '{deck_dir}'"
    with open(out, "w") as file:
        file.write("\n".join(lines))
    print(f"antenna deck: {out} written from {kit_deck}")


def read_report(path, expect):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"FAIL antenna: report {path} unreadable ({error})")
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name.strip("'")] = 0
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in categories:
            sys.exit(f"FAIL antenna: item of unknown category '{name}' in {path}")
        categories[name] += 1
    missing = [name for name in expect if name not in categories]
    if missing:
        sys.exit(f"FAIL antenna: the deck did not finish, no category {', '.join(missing)} in {path}")
    markers = {name: count for name, count in categories.items() if count}
    for name, count in sorted(markers.items()):
        print(f"  {name}: {count} markers")
    total = sum(markers.values())
    if total:
        print(f"FAIL antenna: {total} markers in {len(markers)} rules ({path})")
        return 1
    print(f"pass antenna: 0 markers in {len(categories)} rules ({path})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    deck = commands.add_parser("deck")
    deck.add_argument("kit_deck")
    deck.add_argument("out")
    report = commands.add_parser("report")
    report.add_argument("lyrdb")
    args = parser.parse_args()
    if args.command == "deck":
        write_deck(args.kit_deck, args.out)
        return 0
    metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    return read_report(args.lyrdb, [f"Ant.b_{metal}" for metal in metals] + ["Ant.g"])


if __name__ == "__main__":
    sys.exit(main())
