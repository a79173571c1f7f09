#!/usr/bin/env python3
import re
import sys

# The specification's limit, in clk_core cycles, from the request register to the redirected address.
LIMIT_CYCLES = 5

LINE = re.compile(r"LOOKUP LATENCY answered=(\d+) max=(\d+) unanswered=(\d+) unmatched=(\d+) histogram=(\S+)")
BIN = re.compile(r"(\d+)(\+?):(\d+)")


def fail(message):
    print(f"lookup latency: FAIL: {message}")
    sys.exit(1)


def parse_histogram(text):
    if text == "none":
        return {}
    histogram = {}
    for item in text.split(","):
        match = BIN.fullmatch(item)
        if not match:
            fail(f"histogram entry '{item}' cannot be read")
        histogram[int(match.group(1))] = (int(match.group(3)), match.group(2) == "+")
    return histogram


def main():
    if len(sys.argv) != 2:
        fail("usage: lookup_latency.py BENCH_LOG")
    try:
        with open(sys.argv[1], errors="replace") as log:
            lines = [line.strip() for line in log if line.startswith("LOOKUP LATENCY")]
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error.strerror}")

    if not lines:
        fail(f"no LOOKUP LATENCY line in {sys.argv[1]}")
    if len(lines) > 1:
        fail(f"{len(lines)} LOOKUP LATENCY lines in {sys.argv[1]}, expected one")
    match = LINE.fullmatch(lines[0])
    if not match:
        fail(f"line cannot be read: {lines[0]}")

    answered, largest, unanswered, unmatched = (int(match.group(i)) for i in range(1, 5))
    histogram = parse_histogram(match.group(5))

    # the figures must agree with each other
    if answered == 0:
        fail("no lookup was answered")
    if sum(count for count, _ in histogram.values()) != answered:
        fail(f"histogram holds {sum(count for count, _ in histogram.values())} lookups, the line says {answered}")
    top = max(histogram)
    if histogram[top][1]:
        fail(f"latencies of {top} cycles and more, beyond the bench's histogram")
    if top != largest:
        fail(f"histogram reaches {top} cycles, the line says max={largest}")
    if unanswered or unmatched:
        fail(f"{unanswered} lookups unanswered and {unmatched} responses without a lookup")

    spread = " ".join(f"{cycles}:{count}" for cycles, (count, _) in sorted(histogram.items()))
    if largest > LIMIT_CYCLES:
        fail(f"maximum {largest} cycles over {answered} lookups, above {LIMIT_CYCLES} (cycles:lookups {spread})")
    print(f"lookup latency: PASS: maximum {largest} cycles over {answered} lookups, "
          f"limit {LIMIT_CYCLES} (cycles:lookups {spread})")


main()
