import sys
from pathlib import Path

# Each edit must match exactly once in the source.
PORT_RENAME = ("module ssm_table_port #(", "module ssm_table_port_mutant #(")

MUTANTS = {
    # surviving control mutants of sign-off's mutation run
    "history_reset": [
        PORT_RENAME,
        ("if (rst) begin\n      history_valid <= '0;", "if (1'b0) begin\n      history_valid <= '0;"),
    ],
    "read_done_high": [
        PORT_RENAME,
        ("    read_done <= ~macro_write;\n", ""),
        ("  assign macro_write_data =", "  assign read_done = 1'b1;\n  assign macro_write_data ="),
    ],
    # functional mutants that the proof must reject
    "history_lost": [
        PORT_RENAME,
        ("{history_valid[2:0], write_back}", "{history_valid[2:0], 1'b0}"),
    ],
    "read_done_low": [
        PORT_RENAME,
        ("read_done <= ~macro_write;", "read_done <= 1'b0;"),
    ],
    # write-back mask one bit off, which the release 1.1 miter must reject
    "write_mask_off": [
        ("WIDTH'(1) << head_position", "WIDTH'(2) << head_position"),
    ],
    # decoder parity without c[0], which no flag net may be proved against
    "parity_short": [
        ("assign parity = ^codeword;", "assign parity = ^codeword[N-1:1];"),
    ],
    # one-gate fault of the z unit that the z equivalence run must find
    "z_half_carry": [
        ("= a & b;", "= a | b;"),
    ],
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: mutate.py {{{','.join(MUTANTS)}}} SOURCE OUTPUT")
    name, source, output = sys.argv[1:]
    text = Path(source).read_text()
    for old, new in MUTANTS[name]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate.py: {name}: {old!r} found {count} times in {source}")
        text = text.replace(old, new)
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text(f"// Mutant {name} of {source}, written by formal/mutate.py.\n" + text)


if __name__ == "__main__":
    main()
