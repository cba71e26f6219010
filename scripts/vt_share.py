"""Share of SLVT cells among the placed cells of a DEF; fails above the limit."""
import re
import sys

path, limit = sys.argv[1], float(sys.argv[2])
text = open(path).read()
start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
if start < 0 or end < 0:
    sys.exit(f"FAIL vt_share: no COMPONENTS section in {path}")
masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.M)
cells = [m for m in masters if re.search(r"_ASAP7_75t_(L|R|SL)$", m)
         and not m.startswith(("TAPCELL", "FILLER", "DECAP"))]
if not cells:
    sys.exit(f"FAIL vt_share: no standard cells in {path}")
flavours = {flavour: sum(m.endswith("_" + flavour) for m in cells) for flavour in ("L", "R", "SL")}
share = flavours["SL"] / len(cells)
figure = f"{100 * share:.2f}% SLVT of {len(cells)} cells (LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']})"
verdict = "PASS" if share <= limit else "FAIL"
print(f"{verdict} vt_share {figure}, limit {100 * limit:.0f}%")
print(f"{int(verdict == 'PASS')} passed, {int(verdict == 'FAIL')} failed")
sys.exit(0 if verdict == "PASS" else 1)
