"""The sign-off command's verdict from its report; anything but a pass fails make signoff."""
import json
import sys

report = json.load(open(sys.argv[1]))
verdict = report.get("verdict")
print(f"sign-off verdict: {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
