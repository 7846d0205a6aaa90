"""Counts the markers of an antenna report by rule, and fails on any marker or on a report without the rules."""
import sys
import xml.etree.ElementTree as ElementTree

# rules that must be present for the report to count as a full run of the deck
REQUIRED = ["Ant.a", "Ant.c"] + [f"Ant.b_{layer}" for layer in
                                 ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]]


def main(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL antenna report {path} cannot be read: {error}")
        return 1
    rules = [category.findtext("name") for category in root.findall("./categories/category")]
    missing = [rule for rule in REQUIRED if rule not in rules]
    if missing:
        print(f"FAIL antenna report {path} lacks the rules {' '.join(missing)}")
        return 1
    counts = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    for rule, count in sorted(counts.items()):
        print(f"antenna {rule}: {count} markers")
    total = sum(counts.values())
    print(f"{'FAIL' if total else 'PASS'} antenna deck: {total} markers over {len(rules)} rules")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
