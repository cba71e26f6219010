#!/usr/bin/env python3
"""Two abstracts of one block compared line by line, leaving out the obstructions of the given layers."""
import argparse
import difflib
import sys
from collections import Counter


def sections(path, skipped):
    kept, dropped = [], Counter()
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["OBS"]:
                in_obs = True
            elif in_obs and words[:1] == ["END"]:
                in_obs = False
                layer = None
            elif in_obs and words[:1] == ["LAYER"]:
                layer = words[1]
            if in_obs and layer in skipped:
                dropped[layer] += 1
                continue
            kept.append(line)
    return kept, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--skip-obs", required=True, help="layers, comma separated")
    args = parser.parse_args()
    skipped = set(args.skip_obs.split(","))
    try:
        reference, dropped_reference = sections(args.reference, skipped)
        candidate, dropped_candidate = sections(args.candidate, skipped)
    except OSError as error:
        sys.exit(f"FAIL lef_compare: {error}")
    if len(reference) < 100:
        sys.exit(f"FAIL lef_compare: {args.reference} has {len(reference)} lines")
    differences = [line for line in difflib.unified_diff(reference, candidate, n=0) if line[:1] in "+-" and line[:3] not in ("+++", "---")]
    left_out = ", ".join(f"{layer} {dropped_reference[layer]} and {dropped_candidate[layer]}" for layer in sorted(skipped))
    if differences:
        for line in differences[:10]:
            print(f"  {line.rstrip()}")
        sys.exit(f"FAIL lef_compare: {len(differences)} lines differ outside the obstructions of {', '.join(sorted(skipped))}")
    print(f"PASS lef_compare: {len(reference)} lines equal; obstruction lines left out: {left_out}")


if __name__ == "__main__":
    main()
