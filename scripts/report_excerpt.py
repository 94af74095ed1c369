"""Excerpt of a signoff report.json: verdict, each check's status, and the
items of the checks named on the command line. Usage:
report_excerpt.py REPORT.json [CHECK ...]"""
import json
import sys

report = json.load(open(sys.argv[1]))
print(f"{report['name']}: {report['verdict']}")
for name, check in report["checks"].items():
    print(f"{check['status'].upper():5} {name}")
    if name in sys.argv[2:]:
        for item in check.get("items", []):
            print(f"        {item['status']:4} {item['name']}: {item.get('text', '')}")
print("figures: " + " ".join(f"{k}={v}" for k, v in report["figures"].items()))
