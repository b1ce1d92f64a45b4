#!/usr/bin/env python3
import argparse
import pathlib
import sys

# MUTANTS
# Each edit is an exact text and its replacement, and must match exactly once.
PREFETCH_SECOND = (".remove_second       (|promote),", ".remove_second       (1'b0),")
PREFETCH_FIRST = (
    "    .push_index          (prefetch_index),\n    .remove_first        (just_issued),",
    "    .push_index          (prefetch_index),\n    .remove_first        (1'b0),",
)
DEMAND_QUEUE = (
    "  ic_order_queue #(\n    .SLOTS (MISS_ENTRIES)\n  ) u_demand_queue (",
    "  ic_order_queue_mutant #(\n    .SLOTS (MISS_ENTRIES)\n  ) u_demand_queue (",
)
REFILL_ABORT = (
    "assign abort        = state != IDLE && (inval_now || mask_change || !entry_ok);",
    "assign abort        = state != IDLE && (inval_now || mask_change);",
)
FIRST_HIT = "first_hit[i] = remove_first && slot_valid[i] && slot_index[i] == remove_first_index;"


def first_hit_inverted(slot):
    return (FIRST_HIT, f"first_hit[i] = remove_first && slot_valid[i] && ((slot_index[i] == remove_first_index) != (i == {slot}));")


MUTANTS = {
    "m93": {"miss_unit": [PREFETCH_SECOND]},
    "m101": {"miss_unit": [DEMAND_QUEUE], "order_queue": [first_hit_inverted(23)]},
    "bad_slot0": {"miss_unit": [DEMAND_QUEUE], "order_queue": [first_hit_inverted(0)]},
    "bad_prefetch_first": {"miss_unit": [PREFETCH_FIRST]},
    "bad_refill_abort": {"miss_unit": [], "refill": [REFILL_ABORT]},
    "none": {"miss_unit": []},
}


def edit(text, edits, name):
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate.py: {name}: expected one match of {old!r}, found {count}")
        text = text.replace(old, new)
    return text


def rename(text, old, new, name):
    head = f"module {old} #("
    if text.count(head) != 1:
        sys.exit(f"mutate.py: {name}: no single declaration of module {old}")
    return text.replace(head, f"module {new} #(")


# COPIES
parser = argparse.ArgumentParser()
parser.add_argument("rtl", type=pathlib.Path)
parser.add_argument("out", type=pathlib.Path)
parser.add_argument("mutant", choices=sorted(MUTANTS))
args = parser.parse_args()

mutant = MUTANTS[args.mutant]
args.out.mkdir(parents=True, exist_ok=True)

text = (args.rtl / "ic_miss_unit.sv").read_text()
text = edit(text, mutant["miss_unit"], "ic_miss_unit.sv")
text = rename(text, "ic_miss_unit", "ic_miss_unit_mutant", "ic_miss_unit.sv")
(args.out / "ic_miss_unit_mutant.sv").write_text(text)

# The order queue is always copied, so the file list of the model stays fixed.
text = (args.rtl / "ic_order_queue.sv").read_text()
text = edit(text, mutant.get("order_queue", []), "ic_order_queue.sv")
text = rename(text, "ic_order_queue", "ic_order_queue_mutant", "ic_order_queue.sv")
(args.out / "ic_order_queue_mutant.sv").write_text(text)

# The refill keeps its name, because only the environment check reads it.
text = (args.rtl / "ic_refill.sv").read_text()
text = edit(text, mutant.get("refill", []), "ic_refill.sv")
(args.out / "ic_refill.sv").write_text(text)
