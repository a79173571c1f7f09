"""Lists the named variables of an RTLIL file that are driven by undefined constant bits.

A module-level connection whose left side is a named wire (not one of Yosys's own $ wires) and whose right
side holds an undefined bit (x) marks bits that no process assigns. Prints one line per variable and
UNASSIGNED PASS or UNASSIGNED FAIL. A file with no module, or a connection line that cannot be read, fails.
"""
import re
import sys

CONSTANT = re.compile(r"^(\d+)'([01xzm-]+)$")


def split_concat(text):
    """Splits '{ a b [3:0] 4'x }' or a single item into its items."""
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ValueError(text)
        text = text[1:-1]
    items = []
    for token in text.split():
        if token.startswith("[") and items:
            items[-1] += " " + token
        else:
            items.append(token)
    return items


def main(path):
    modules = 0
    depth = 0
    found = []
    problems = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            modules += 1
            depth = 0
        elif words[0] in ("cell", "process", "switch", "memory"):
            depth += 1
        elif words[0] == "end":
            depth = max(depth - 1, 0)
        elif words[0] == "connect" and depth == 0:
            body = line.strip()[len("connect "):]
            match = re.match(r"^([\\$]\S+(?: \[[0-9:]+\])?|\{[^}]*\}) (.+)$", body)
            if not match:
                problems.append(f"line {number}: unread connection: {body[:120]}")
                continue
            left, right = match.group(1), match.group(2)
            if "x" not in right:
                continue
            try:
                items = split_concat(right)
            except ValueError:
                problems.append(f"line {number}: unread right side: {right[:120]}")
                continue
            undefined = 0
            for item in items:
                constant = CONSTANT.match(item)
                if constant:
                    width, bits = int(constant.group(1)), constant.group(2)
                    # a shorter bit string is extended with its leftmost bit
                    bits = bits[0] * (width - len(bits)) + bits
                    undefined += bits.count("x")
            if undefined == 0:
                continue
            names = [name for name in split_concat(left) if not name.startswith("\\$") and not name.startswith("$")]
            if names:
                found.append((left if len(left) < 120 else left[:117] + "...", undefined, number))
    if modules == 0:
        problems.append("no module in the file")
    for left, undefined, number in found:
        print(f"line {number}: {undefined} undefined bits drive {left}")
    for problem in problems:
        print(problem)
    if found or problems:
        print("UNASSIGNED FAIL")
        return 1
    print("UNASSIGNED PASS: no named variable is driven by an undefined bit")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
