#!/usr/bin/env python3
"""Antenna probe of a GDS without diode credit from higher layers.

Sign-off judges antennas from the layout database and the LEF views' antenna values, so a gate
that a LEF view leaves without values (the output pads' inputs) is not judged there. The kit's
own antenna deck reads the GDS, but it gives a net credit for a diode that only a higher metal
joins. This probe runs a copy of that deck, written at run time into the work folder, in which a
diode counts only where the net already reaches it on the layer being checked; every other gate
is held to the kit's ratio. The copy is never kept in the repository.

The probe fails on any marker, on a deck that no longer has the lines it changes, on a run that
does not finish or ends with an error, and on a report that is missing or cannot be read.
"""
import argparse
import os
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# Each change must match exactly once in the kit's deck.
CHANGES = [
    # no diode flag from the whole net
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    # each layer's ratio sees the diode that is joined up to that layer
    ("{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]
SCRIPT_DIR_LINE = "script_dir = File.expand_path(File.dirname(__FILE__))"


def write_deck(pdk_root, work):
    source = os.path.join(pdk_root, DECK)
    text = open(source).read()
    for old, new in CHANGES:
        count = text.count(old)
        if count != 1:
            sys.exit(f"antenna probe: '{old}' occurs {count} times in {source}, expected once")
        text = text.replace(old, new)
    count = text.count(SCRIPT_DIR_LINE)
    if count != 1:
        sys.exit(f"antenna probe: the deck's script_dir line occurs {count} times, expected once")
    # The copy stands elsewhere, so the rule tables are found beside the kit's deck.
    text = text.replace(SCRIPT_DIR_LINE, f"script_dir = '{os.path.dirname(source)}'")
    deck = os.path.join(work, "antenna_strict.drc")
    with open(deck, "w") as stream:
        stream.write(text)
    return deck


def read_report(path):
    if not os.path.isfile(path):
        sys.exit(f"antenna probe: no report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        sys.exit(f"antenna probe: report {path} cannot be read: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        sys.exit(f"antenna probe: report {path} has no categories or no items section")
    names = [category.findtext("name") for category in categories.iter("category")]
    counts = {}
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        counts[name] = counts.get(name, 0) + 1
    return names, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the deck copy, the log and the report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("antenna probe: PDK_ROOT is not set")
    if not os.path.isfile(args.gds):
        sys.exit(f"antenna probe: no layout {args.gds}")
    os.makedirs(args.work, exist_ok=True)
    deck = write_deck(pdk_root, args.work)
    report = os.path.join(args.work, "antenna_strict.lyrdb")
    log = os.path.join(args.work, "antenna_strict.log")
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={args.threads}"]
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f"antenna probe: the deck had not finished after {args.timeout} s (log {log})")
    seconds = time.time() - start
    if result.returncode != 0:
        sys.exit(f"antenna probe: the deck ended with code {result.returncode} (log {log})")
    if "ERROR" in open(log).read():
        sys.exit(f"antenna probe: the deck's log reports an error (log {log})")

    names, counts = read_report(report)
    if not names:
        sys.exit(f"antenna probe: report {report} lists no rule")
    total = sum(counts.values())
    summary = [f"antenna probe of {args.gds} (top {args.top}): {len(names)} rules, {total} markers, {seconds:.0f} s"]
    for name in sorted(counts):
        summary.append(f"  {name}: {counts[name]}")
    text = "\n".join(summary)
    with open(os.path.join(args.work, "antenna_strict.rpt"), "w") as stream:
        stream.write(text + "\n")
    print(text)
    if total:
        print("ANTENNA PROBE FAIL")
        sys.exit(1)
    print("ANTENNA PROBE PASS")


if __name__ == "__main__":
    main()
