# ---------------------------------------------------------------------------
# via_enclosure_expected.py    Expected faults of the via enclosure check on its test layout
# ---------------------------------------------------------------------------

# python3 tests/cases/via_enclosure_expected.py > tests/cases/via_enclosure_expected.txt
#
# Writes, from the case table in via_enclosure_cases.py and without the check's code, the line that
# scripts/check_via_enclosure.py must report for each failing cut: cases 1 (end f - 0.25 nm), 2 (flush end),
# 4 (corner), 5 (short edge) and 6 (no metal) of each rule, in the check's order (by y, then x).

RULES = [
    ("V2.M2.EN.1", "V2", "M2", 5, 18, 18),
    ("V3.M3.EN.1", "V3", "M3", 5, 18, 24),
    ("V3.M4.EN.2", "V3", "M4", 11, 18, 24),
    ("V4.M4.EN.1", "V4", "M4", 11, 24, 24),
    ("V5.M5.EN.1", "V5", "M5", 11, 24, 32),
    ("V6.M6.EN.1", "V6", "M6", 11, 32, 32),
    ("V7.M7.EN.1", "V7", "M7", 11, 32, 32),
    ("V8.M8.EN.1", "V8", "M8", 20, 40, 40),
    ("V8.M9.EN.2", "V8", "M9", 20, 40, 40),
]

print("# rule\tfailing cut (written by tests/cases/via_enclosure_expected.py)")
for row, (rule, via, metal, f, w, h) in enumerate(RULES):
    y = 4 * row + 2 + h / 2000

    def place(case):
        return f"{via} at ({3 * case + 2 + w / 2000:.3f}, {y:.3f}) um"

    def sides(left, right, bottom, top, pair):
        return (f"left {left:g} right {right:g} bottom {bottom:g} top {top:g} nm; "
                f"best opposite pair {pair:g} nm against {f} nm")

    print(f"{rule}\t{place(1)}: {sides(0, 0, f, f - 0.25, f - 0.25)}")
    print(f"{rule}\t{place(2)}: {sides(0, 0, f, 0, 0)}")
    print(f"{rule}\t{place(4)}: {sides(0, f, 0, f, 0)}")
    print(f"{rule}\t{place(5)}: {sides(0, 0, f, 0, 0)}")
    print(f"{rule}\t{place(6)}: cut not inside {metal}")
