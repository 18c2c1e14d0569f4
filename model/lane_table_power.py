"""Shows that a case's expected words depend on every constant of the lanes' quarter table.

The chip keeps one quarter table per lane count: entry j is round(16384 cos(j pi / lanes)),
the cosine of lanes j and lanes - j and the sine of lanes lanes / 2 - j and lanes / 2 + j.
Entries 1 to lanes / 2 - 1 feed the products; lanes 0 and lanes / 2 project on x and y with
no constant. For each lane count and each such entry moved by +1 and by -1, the reference
model runs the case again, and the words must differ from those of the true table. A case
that passes here fails the bench at that lane count when the chip holds one wrong entry.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases
import pem_model as model

TRUE_CONSTANTS = model.lane_constants


def quarter_table(lanes):
    cosines, _ = TRUE_CONSTANTS(lanes)
    return [abs(cosines[j]) for j in range(lanes // 2 + 1)]


def constants_from_table(table, lanes):
    cosines = []
    sines = []
    for k in range(lanes):
        if k <= lanes // 2:
            cosines.append(table[k])
            sines.append(table[lanes // 2 - k])
        else:
            cosines.append(-table[lanes - k])
            sines.append(table[k - lanes // 2])
    return cosines, sines


def case_words(case, lanes, table=None):
    if table is not None:
        model.lane_constants = lambda count=lanes: constants_from_table(table, count)
    try:
        results = make_cases.evaluate(case, lanes)
    finally:
        model.lane_constants = TRUE_CONSTANTS
    return [result.words for result in results]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", default="particles", help="case name, as in model/make_cases.py")
    parser.add_argument("--lanes", type=int, nargs="+", default=[12, 14, 16])
    arguments = parser.parse_args()

    builder = getattr(make_cases, arguments.case + "_case", None)
    if builder is None:
        print("LANE TABLE POWER FAIL: no case %s" % arguments.case)
        return 1
    case = builder()
    unseen = 0
    for lanes in arguments.lanes:
        table = quarter_table(lanes)
        if list(map(list, constants_from_table(table, lanes))) != list(map(list, TRUE_CONSTANTS(lanes))):
            print("LANE TABLE POWER FAIL: the quarter table does not rebuild the %d-lane constants" % lanes)
            return 1
        base = case_words(case, lanes)
        seen = []
        missed = []
        for entry in range(1, lanes // 2):
            for delta in (1, -1):
                moved = list(table)
                moved[entry] += delta
                name = "%d%+d" % (entry, delta)
                (seen if case_words(case, lanes, moved) != base else missed).append(name)
        unseen += len(missed)
        print("lanes %d, case %s: %d of %d moved entries change the words%s" % (
            lanes, arguments.case, len(seen), len(seen) + len(missed),
            (", unseen " + " ".join(missed)) if missed else ""))
    print("LANE TABLE POWER %s" % ("FAIL" if unseen else "PASS"))
    return 1 if unseen else 0


if __name__ == "__main__":
    sys.exit(main())
