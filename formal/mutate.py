import re
import sys

# MUTATIONS
# Each entry names the RTL file, the module, a pattern that must match exactly once, its
# replacement and the module's new name. A miter renames the copy so that it can stand beside the
# original, and a copy that replaces the original keeps its name.
MUTATIONS = {
    # Survivor 10 of mutants-2: the grant in OWN no longer clears the result counter.
    "returned_grant": (
        "rtl/dfe_evac_header_writer.sv",
        "dfe_evac_header_writer",
        r"(OWN: begin\s*if \(hw_grant\) begin(?:(?!\bend\b).)*?)returned <= '0;\s*",
        r"\1",
        "dfe_evac_header_writer_mutant",
    ),
    # Non-equivalent: the grant no longer clears the issue counter, which is 16 after every job.
    "issued_grant": (
        "rtl/dfe_evac_header_writer.sv",
        "dfe_evac_header_writer",
        r"(OWN: begin\s*if \(hw_grant\) begin(?:(?!\bend\b).)*?)issued <= '0;\s*",
        r"\1",
        "dfe_evac_header_writer_mutant",
    ),
    # Survivor 19 of mutants-2: entry 3 takes the second push on a pop at count 2 instead of 3.
    "park_pop_entry3": (
        "rtl/dfe_count_queue.sv",
        "dfe_count_queue",
        r"(end else if \(count == COUNT_W'\()entry(\)\) begin\s*shift = push_data\[1\];)",
        r"\1entry == 3 ? 2 : entry\2",
        "dfe_count_queue_mutant",
    ),
    # Non-equivalent: entry 2 takes the second push on a pop at count 3 instead of 2.
    "park_pop_entry2": (
        "rtl/dfe_count_queue.sv",
        "dfe_count_queue",
        r"(end else if \(count == COUNT_W'\()entry(\)\) begin\s*shift = push_data\[1\];)",
        r"\1entry == 2 ? 3 : entry\2",
        "dfe_count_queue_mutant",
    ),
    # Survivor 96 of the mutant check: an acquire marker on link 1 for context 8 also counts as its
    # release marker.
    "release_on_acquire": (
        "rtl/dfe_context_table.sv",
        "dfe_context_table",
        r"(end else begin\s*acquire_marker\[c\] = 1'b1;)",
        r"\1\n            release_marker[c] = release_marker[c] | (l == 1 && c == 8);",
        "dfe_context_table_mutant",
    ),
    # Non-equivalent: an acquire marker on link 1 for context 8 is lost.
    "acquire_lost": (
        "rtl/dfe_context_table.sv",
        "dfe_context_table",
        r"(end else begin\s*acquire_marker\[c\] = )1'b1;",
        r"\1acquire_marker[c] | (l != 1 || c != 8);",
        "dfe_context_table_mutant",
    ),
    # Unsafe: the count unit parks a second update with room for one.
    "park_second_push": (
        "rtl/dfe_count_unit.sv",
        "dfe_count_unit",
        r"(space_two = park_count\[bank\] <= 3'\(PARK_DEPTH - )2\);",
        r"\g<1>1);",
        "dfe_count_unit",
    ),
    # Unsafe: a closing row is padded with the request register's data instead of zeros.
    "packer_close_data": (
        "rtl/dfe_packer.sv",
        "dfe_packer",
        r"(end else if \(req_close\) begin\s*merged\[k\] = )'0;",
        r"\1rotated[k];",
        "dfe_packer",
    ),
    # Unsafe: the race tracker's gates also open for the beats after a read error.
    "tracker_error_gates": (
        "rtl/dfe_race_tracker.sv",
        "dfe_race_tracker",
        r"(entry_open\[e\] = nx_valid & ~nx_close & )~err_mode_next & ",
        r"\1",
        "dfe_race_tracker",
    ),
    # Survivor 101 on RTL revision 3: the last even entry also loads on odd inserts.
    "even_odd_load": (
        "rtl/dfe_lookup.sv",
        "dfe_lookup",
        r"(if \(insert && )!fi_set\[0\](\) begin)",
        r"\g<1>1'b1\2",
        "dfe_lookup_mutant",
    ),
    # Non-equivalent: the last even entry loads on odd inserts only.
    "even_odd_only": (
        "rtl/dfe_lookup.sv",
        "dfe_lookup",
        r"(if \(insert && )!fi_set\[0\](\) begin)",
        r"\1fi_set[0]\2",
        "dfe_lookup_mutant",
    ),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in MUTATIONS:
        sys.exit("usage: mutate.py {%s} OUTPUT" % ",".join(MUTATIONS))
    path, module, pattern, replacement, new_name = MUTATIONS[sys.argv[1]]
    text = open(path).read()

    text, changes = re.subn(pattern, replacement, text, flags=re.DOTALL)
    if changes != 1:
        sys.exit("%s: the pattern of %s matched %d times in %s" % (sys.argv[0], sys.argv[1], changes, path))

    text, renames = re.subn(r"\bmodule\s+%s\b" % module, "module %s" % new_name, text)
    if renames != 1:
        sys.exit("%s: module %s found %d times in %s" % (sys.argv[0], module, renames, path))

    with open(sys.argv[2], "w") as output:
        output.write(text)


main()
