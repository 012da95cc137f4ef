#!/usr/bin/env python3
"""Copy release 1.4's patched RTL with one request pause fault put in."""
import sys
from pathlib import Path

GATE_VALID = ("downy_vqm.sv", "    .wr_valid (req_wr_valid & ~request_pause),\n", "    .wr_valid (req_wr_valid),\n")
GATE_READY = ("downy_vqm.sv", "    .req_ready      (req_wr_ready & ~request_pause),\n", "    .req_ready      (req_wr_ready),\n")

# name: (what the copy lacks, [(file, original text, faulty text)])
MUTANTS = {
    "ready_only": ("the gate on the FIFO's wr_valid", [GATE_VALID]),
    "valid_only": ("the gate on the request manager's req_ready", [GATE_READY]),
    "no_gate": ("both gates", [GATE_VALID, GATE_READY]),
    "no_core_reset": ("the core reset of the bit", [(
        "vqm_config.sv",
        "    if (reset_q)\n      pause_q <= 1'b0;\n    else if (reply_valid_q",
        "    if (reply_valid_q",
    )]),
    "fabric_clears": ("the bit through a fabric reset: the reset's flush masks it until the next pause", [(
        "downy_vqm.sv",
        "  logic        request_pause;\n",
        "  logic        request_pause;\n  logic        request_pause_bit;\n  logic        pause_lost_q;\n\n"
        "  always_ff @(posedge core_clk) begin\n    if (fab_flush)\n      pause_lost_q <= 1'b1;\n"
        "    else if (!request_pause_bit)\n      pause_lost_q <= 1'b0;\n  end\n\n"
        "  assign request_pause = request_pause_bit & ~pause_lost_q;\n",
    ), (
        "downy_vqm.sv",
        "    .request_pause   (request_pause),\n",
        "    .request_pause   (request_pause_bit),\n",
    )]),
    "late": ("the bit before edge 0: it is written one edge later", [(
        "vqm_config.sv",
        "  logic pause_q;\n",
        "  logic pause_q;\n  logic reply_late_q;\n\n  always_ff @(posedge clk)\n    reply_late_q <= reply_valid_q;\n",
    ), (
        "vqm_config.sv",
        "    else if (reply_valid_q && op_q == vqm_pkg::OP_REQUEST_PAUSE)\n",
        "    else if (reply_late_q && op_q == vqm_pkg::OP_REQUEST_PAUSE)\n",
    )]),
    "rejected": ("the reply to opcode 6: it is rejected as in release 1.3", [(
        "vqm_config.sv",
        "        if (op_q == vqm_pkg::OP_REQUEST_PAUSE)\n          reply_kind_next = vqm_pkg::KIND_REPLY;\n"
        "        else\n          reply_kind_next = vqm_pkg::KIND_REJECT;\n",
        "        reply_kind_next = vqm_pkg::KIND_REJECT;\n",
    )]),
}


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in MUTANTS:
        print(f"usage: bench_mutant.py {{{','.join(MUTANTS)}}} OUT_DIR RTL_FILE...", file=sys.stderr)
        return 1
    lacks, edits = MUTANTS[sys.argv[1]]
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    texts = {Path(name).name: Path(name).read_text() for name in sys.argv[3:]}
    for target, original, faulty in edits:
        found = texts.get(target, "").count(original)
        if found != 1:
            print(f"bench_mutant: the text to change was found {found} times in {target}, not once", file=sys.stderr)
            return 1
        texts[target] = texts[target].replace(original, faulty)
    for name, text in texts.items():
        (out / name).write_text(text)
    print(f"bench_mutant: the copy in {out} lacks {lacks}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
