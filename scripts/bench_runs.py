"""Every item of the named checks in a sign-off report passed, and the bench passed one run per plusargs entry.

A pending row makes a failed item open and lets the sign-off command exit 0, so its exit code alone is not enough.
"""
import json
import sys

report_path, design_path, *names = sys.argv[1:]
report = json.load(open(report_path))
runs = len(json.load(open(design_path))["bench"]["plusargs"])

missed = []
for name in names:
    check = report["checks"].get(name)
    if check is None or not check["items"]:
        missed.append(f"{name}: not run")
        continue
    missed += [f"{name}/{item['name']}: {item['text']}" for item in check["items"] if item["status"] != "pass"]

passed = [item for item in report["checks"].get("bench", {}).get("items", [])
          if item["name"].startswith("run/") and item["status"] == "pass"]
print(f"bench: {len(passed)} of {runs} runs passed")
for line in missed:
    print(f"  not passed: {line[:200]}")
sys.exit(0 if not missed and len(passed) == runs else 1)
