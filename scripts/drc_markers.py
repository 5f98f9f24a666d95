"""Counts the markers of a KLayout report database by rule; fails on any marker or an unreadable report."""

import sys
import xml.etree.ElementTree as tree

try:
    root = tree.parse(sys.argv[1]).getroot()
except (OSError, tree.ParseError) as error:
    sys.exit(f"FAIL  unreadable report {sys.argv[1]}: {error}")

if root.tag != "report-database" or root.find("items") is None:
    sys.exit(f"FAIL  {sys.argv[1]} is not a report database")

counts = {}
for item in root.find("items"):
    rule = item.findtext("category", "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1

for rule, count in sorted(counts.items()):
    print(f"FAIL  {rule}: {count} markers")
if counts:
    sys.exit(1)
print(f"0 markers in {sys.argv[1]}")
