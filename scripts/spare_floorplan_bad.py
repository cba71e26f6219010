#!/usr/bin/env python3
"""The floorplan and scan check on a copy of a DEF whose spare flop takes scan_en at SE: it must fail."""
import os
import re
import subprocess
import sys

FLOP = "spare_4_3_flop_0"


def main():
    def_path, out_dir, check = sys.argv[1], sys.argv[2], sys.argv[3:]
    os.makedirs(out_dir, exist_ok=True)
    text = open(def_path).read()
    nets = text.find("\nNETS")
    pin = f" ( {FLOP} SE )"
    tied = text.find(pin, nets)
    enable = re.search(r"^(\s*- scan_en \( PIN scan_en \))", text[nets:], re.M)
    if tied < 0 or enable is None:
        sys.exit(f"FAIL spare_floorplan_bad: no {FLOP} SE on a net, or no scan_en net")
    text = text[:tied] + text[tied + len(pin):]
    start = text.find("\nNETS")
    enable = re.search(r"^(\s*- scan_en \( PIN scan_en \))", text[start:], re.M)
    text = text[:start + enable.end()] + pin + text[start + enable.end():]
    bad_path = os.path.join(out_dir, "spare_scan_enabled.def")
    with open(bad_path, "w") as handle:
        handle.write(text)
    run = subprocess.run(check + ["--def", bad_path], capture_output=True, text=True)
    if run.returncode == 1 and re.search(r"^FAIL scan\.coverage ", run.stdout, re.M):
        print(f"PASS spare_floorplan_bad: a spare flop on scan_en is refused: "
              f"{re.search(r'^FAIL scan.coverage .*$', run.stdout, re.M).group(0)}")
        sys.exit(0)
    print(f"FAIL spare_floorplan_bad: exit {run.returncode}\n{run.stdout}{run.stderr}")
    sys.exit(1)


if __name__ == "__main__":
    main()
