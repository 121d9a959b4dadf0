import argparse
import fnmatch
import re
import sys


def fail(messages):
    for message in messages:
        print(f"FAIL {message}")
    print(f"Liberty arc check: {len(messages)} failures")
    sys.exit(1)


def group_end(text, start):
    # index just past the brace that closes the group opened at start
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    raise ValueError("unbalanced braces")


def pin_arcs(text):
    arcs = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*{", text):
        body = text[match.end() - 1:group_end(text, match.end() - 1)]
        kinds = re.findall(r"timing_type\s*:\s*\"?(\w+)", body)
        related = re.findall(r"related_pin\s*:\s*\"?([^\";]+?)\"?\s*;", body)
        arcs[match.group(1).replace("\\", "")] = (len(re.findall(r"\btiming\s*\(", body)), kinds, sorted(set(related)))
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("patterns", nargs="+", help="pin names or glob patterns that must carry timing arcs")
    args = parser.parse_args()

    try:
        with open(args.liberty) as file:
            text = file.read()
        if not re.search(r"\blibrary\s*\(", text):
            raise ValueError("no library group")
        arcs = pin_arcs(text)
    except (OSError, ValueError) as error:
        fail([f"cannot read {args.liberty}: {error}"])
    if not arcs:
        fail([f"{args.liberty} has no pins"])

    failures = []
    for pattern in args.patterns:
        names = sorted(name for name in arcs if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")))
        if not names:
            failures.append(f"no pin matches {pattern}")
        for name in names:
            count, kinds, related = arcs[name]
            if count:
                print(f"{name}: {count} arcs ({', '.join(sorted(set(kinds)))}) to {' '.join(related)}")
            else:
                failures.append(f"{name} has no timing arc")
    if failures:
        fail(failures)
    print("Liberty arc check: pass")


if __name__ == "__main__":
    main()
