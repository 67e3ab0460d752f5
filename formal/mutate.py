import sys
from pathlib import Path

# Each edit must match exactly once in the source.
MUTANTS = {
    # surviving control mutants of sign-off's mutation run
    "history_reset": [
        ("if (rst) begin\n      history_valid <= '0;", "if (1'b0) begin\n      history_valid <= '0;"),
    ],
    "read_done_high": [
        ("    read_done <= ~macro_write;\n", ""),
        ("  assign macro_write_data =", "  assign read_done = 1'b1;\n  assign macro_write_data ="),
    ],
    # functional mutants that the proof must reject
    "history_lost": [
        ("{history_valid[2:0], write_back}", "{history_valid[2:0], 1'b0}"),
    ],
    "read_done_low": [
        ("read_done <= ~macro_write;", "read_done <= 1'b0;"),
    ],
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: mutate.py {{{','.join(MUTANTS)}}} SOURCE OUTPUT")
    name, source, output = sys.argv[1:]
    text = Path(source).read_text()
    edits = [("module ssm_table_port #(", "module ssm_table_port_mutant #(")] + MUTANTS[name]
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate.py: {name}: {old!r} found {count} times in {source}")
        text = text.replace(old, new)
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text(f"// Mutant {name} of {source}, written by formal/mutate.py.\n" + text)


if __name__ == "__main__":
    main()
