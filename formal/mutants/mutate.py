#!/usr/bin/env python3
"""Write a mutated copy of one RTL module, renamed with the suffix _mutant.

usage: mutate.py NAME OUT_DIR
"""

import pathlib
import sys

# name: (file, module, [(text, replacement), ...]); each text must occur exactly once
MUTANTS = {
    # survivor 13, bit 0 of the reset value of credit_ready inverted
    "credit_ready_reset": ("rtl/sq_ctx.v", "sq_ctx", [
        ("      credit_ready <= 1'b0;\n", "      credit_ready <= 1'b1;\n"),
    ]),
    # survivor 21, test enable of lane 1's capture gate stuck at 1
    "capture_gate_test_enable": ("rtl/lane.v", "lane", [
        ("    .enable(capture_load),\n    .test_enable(scan_en),\n",
         "    .enable(capture_load),\n    .test_enable(1'b1),\n"),
    ]),
    # the same on the output gate, whose extra loads do reach dlv_data
    "output_gate_test_enable": ("rtl/lane.v", "lane", [
        ("    .enable(output_load),\n    .test_enable(scan_en),\n",
         "    .enable(output_load),\n    .test_enable(1'b1),\n"),
    ]),
    # survivor 95, s1_kind[1] cleared in every cycle without an accepted request
    "stage_kind_hold": ("rtl/sq_ctx_bank.v", "sq_ctx_bank", [
        ("      s1_write_row <= target_tag;\n    end\n",
         "      s1_write_row <= target_tag;\n    end else begin\n      s1_kind[1] <= 1'b0;\n    end\n"),
    ]),
    # survivor 104, s1_value loaded in every cycle
    "stage_value_load": ("rtl/sq_ctx_bank.v", "sq_ctx_bank", [
        ("      s1_value <= select_value;\n", ""),
        ("    if (accept) begin\n      s1_kind <= select_kind;\n",
         "    s1_value <= select_value;\n    if (accept) begin\n      s1_kind <= select_kind;\n"),
    ]),
}


def main():
    name, out_dir = sys.argv[1], pathlib.Path(sys.argv[2])
    path, module, edits = MUTANTS[name]
    text = pathlib.Path(path).read_text()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate.py: {name}: expected one match in {path}, found {count}: {old!r}")
        text = text.replace(old, new)
    header = f"module {module} "
    if text.count(header) != 1:
        sys.exit(f"mutate.py: {name}: module {module} not found once in {path}")
    text = text.replace(header, f"module {module}_mutant ")
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / f"{module}_mutant.v").write_text(text)


if __name__ == "__main__":
    main()
