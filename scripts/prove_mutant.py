#!/usr/bin/env python3
# ============================================================================
# prove_mutant.py
# Slice mutant equivalence proof by miter
# ============================================================================

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Each edit is the mutant of the sign-off's draw written back into the RTL
# text. The text to replace must occur exactly once.
MUTANTS = {
    "lock_ok_stuck_1": {
        "file": "rtl/slice/tag_pipeline.sv",
        "change": "lock_ok stuck at 1",
        "old": "  assign lock_ok      = ~target_valid | (pass_in ? compare_q.tentative : record_available);\n",
        "new": "  assign lock_ok      = 1'b1;\n",
        # A request other than an old-set half meets all four lock records
        # valid at its compare, and a new-set half that passed a valid
        # victim of a lookup or update took no tentative record
        "guards": [
            [("u_color_remap.remap_valid", 0, 1), ("u_color_remap.remap_q", 79, 0), ("u_color_remap.remap_q", 78, 0),
             ("u_color_remap.remap_q", 77, 0), ("u_color_remap.remap_q", 35, 0), ("u_lock_table.valid", 0, 1),
             ("u_lock_table.valid", 1, 1), ("u_lock_table.valid", 2, 1), ("u_lock_table.valid", 3, 1)],
            [("u_tag_pipeline.compare_valid", 0, 1), ("u_tag_pipeline.compare_q", 44, 1),
             ("u_tag_pipeline.compare_q", 35, 1), ("u_tag_pipeline.compare_q", 32, 1), ("u_tag_pipeline.compare_q", 0, 0),
             ("u_color_remap.remap_valid", 0, 1), ("u_color_remap.remap_q", 79, 0), ("u_color_remap.remap_q", 78, 0),
             ("u_color_remap.remap_q", 77, 0), ("u_color_remap.remap_q", 35, 1), ("u_color_remap.remap_q", 40, 0)],
        ],
        "expect": "equivalent",
    },
    # The mutant differs only while the issue register holds kind 7, which no
    # slot choice writes. The guard output lets the induction take that as a
    # constant.
    "table_busy_kind_bit_1_stuck_0": {
        "file": "rtl/slice/ormara_slice.sv",
        "change": "issue_q.kind bit 1 stuck at 0 in the issue-stage table compare of table_busy",
        "old": "                      (issue_valid & (issue_q.kind == KIND_TABLE)) |\n",
        "new": "                      (issue_valid & ({issue_q.kind[2], 1'b0, issue_q.kind[0]} == KIND_TABLE)) |\n",
        "guards": [[("u_scheduler.issue_q", 54, 1), ("u_scheduler.issue_q", 55, 1), ("u_scheduler.issue_q", 56, 1)]],
        "expect": "equivalent",
    },
    "engine_request_outside_moves": {
        "file": "rtl/slice/migration_engine.sv",
        "change": "'state == ENGINE_MOVES' stuck at 1 in engine_valid",
        "old": "  assign engine_valid = (state == ENGINE_WALK) | ((state == ENGINE_MOVES) & (|pending));\n",
        "new": "  assign engine_valid = (state == ENGINE_WALK) | (1'b1 & (|pending));\n",
        "expect": "equivalent",
    },

    # Controls: mutants that the bench catches, which the same flow must
    # refute, so a run that proves everything is seen to fail here. The clear
    # step shows in the tag SRAM's address within a few cycles.
    "control_clear_step_2": {
        "file": "rtl/slice/slice_scheduler.sv",
        "change": "post-reset clear index steps by 2",
        "old": "      clear_index <= clear_index + 1'b1;\n",
        "new": "      clear_index <= clear_index + 2'd2;\n",
        "expect": "different",
    },
    # A guard on a kind that the post-reset clear writes (KIND_CLEAR) must be
    # refuted, so a guard output is seen to count
    "control_guard_reachable": {
        "file": "rtl/slice/ormara_slice.sv",
        "change": "table_busy mutant with a guard on issue kind 6",
        "old": "                      (issue_valid & (issue_q.kind == KIND_TABLE)) |\n",
        "new": "                      (issue_valid & ({issue_q.kind[2], 1'b0, issue_q.kind[0]} == KIND_TABLE)) |\n",
        "guards": [[("u_scheduler.issue_q", 54, 0), ("u_scheduler.issue_q", 55, 1), ("u_scheduler.issue_q", 56, 1)]],
        "expect": "different",
    },
    "control_engine_walk_stuck_0": {
        "file": "rtl/slice/migration_engine.sv",
        "change": "'state == ENGINE_WALK' stuck at 0 in engine_valid",
        "old": "  assign engine_valid = (state == ENGINE_WALK) | ((state == ENGINE_MOVES) & (|pending));\n",
        "new": "  assign engine_valid = 1'b0 | ((state == ENGINE_MOVES) & (|pending));\n",
        "expect": "different",
    },
}

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

MODELS = ["tb/models/icg_cell.sv"]
MACROS = ["fakeram_256x128", "fakeram7_64x28"]


def design_files():
    with open(ROOT / "designs/ormara_slice.json") as handle:
        design = json.load(handle)
    return design["top"], design["files"]


def write_mutated(name, work):
    mutant = MUTANTS[name]
    text = (ROOT / mutant["file"]).read_text()
    count = text.count(mutant["old"])
    if count != 1:
        sys.exit(f"prove_mutant: the text of {name} occurs {count} times in {mutant['file']}, expected once")
    target = work / "gate" / Path(mutant["file"]).name
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text.replace(mutant["old"], mutant["new"]))
    return target


# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

def read_side(side, top, files):
    lines = ["design -reset"]
    models = [ROOT / m for m in MODELS] + [ROOT / "tb/models" / (macro + ".sv") for macro in MACROS]
    boxes = " ".join(f"--blackboxed-module {macro}" for macro in MACROS)
    lines.append("read_slang --top {} {} {}".format(top, boxes, " ".join(str(f) for f in files + models)))
    lines += [
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        # The kit's clock gate becomes a clock enable on the gated registers
        "formalff -declockgate",
        "opt_clean",
        # Each SRAM leaves the design: its inputs become outputs and its read
        # data a free input that both sides share through the miter
        "expose -evert " + " ".join(f"t:{macro}" for macro in MACROS),
        "opt_clean",
        f"rename {top} {side}",
        f"design -stash {side}",
    ]
    return lines


def miter_script(name, work):
    top, files = design_files()
    gold = [ROOT / f for f in files]
    mutated = write_mutated(name, work)
    changed = ROOT / MUTANTS[name]["file"]
    gate = [mutated if f == changed else f for f in gold]

    lines = read_side("gold", top, gold) + read_side("gate", top, gate)
    lines += [
        "design -reset",
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
        # Both sides start from all zeros, and every input stays free
        "setundef -init -zero",
        "check -assert",
        "techmap",
        "opt -fast -nodffe -nosdff",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        "write_aiger -zinit -ascii -map miter.map miter.aag" if MUTANTS[name].get("guards") else
        "write_aiger -zinit miter.aig",
    ]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Guards
# ----------------------------------------------------------------------------

# A guard is a conjunction of register bits that no reachable state of the
# design shows. It becomes one more miter output of each copy, which must
# stay low like the others, and its AND node gives the register
# correspondence a constant that the mutant's difference needs.
def add_guards(name, work):
    lines = (work / "miter.aag").read_text().split("\n")
    count, inputs, latches, outputs, ands = map(int, lines[0].split()[1:6])
    literal = {}
    for row in (work / "miter.map").read_text().splitlines():
        field = row.split()
        if field[0] == "latch":
            literal[(field[3], int(field[2]))] = 2 * (inputs + 1 + int(field[1]))

    added_outputs = []
    added_ands = []
    for guard in MUTANTS[name]["guards"]:
        for side in ("gold", "gate"):
            terms = []
            for register, bit, value in guard:
                key = (f"{side}.{register}", bit)
                if key not in literal:
                    sys.exit(f"prove_mutant: no latch {key[0]}[{bit}] in the miter")
                terms.append(literal[key] ^ (1 - value))
            node = terms[0]
            for term in terms[1:]:
                count += 1
                added_ands.append(f"{2 * count} {node} {term}")
                node = 2 * count
            added_outputs.append(str(node))

    head = 1 + inputs + latches + outputs
    text = [f"aag {count} {inputs} {latches} {outputs + len(added_outputs)} {ands + len(added_ands)}"]
    text += lines[1:head] + added_outputs + lines[head:head + ands] + added_ands + lines[head + ands:]
    (work / "guarded.aag").write_text("\n".join(text))

    # ABC reads binary AIGER only
    convert = subprocess.run(["yosys", "-q", "-p", "read_aiger -module_name miter guarded.aag; write_aiger -zinit miter.aig"],
                             cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return convert.returncode == 0 and (work / "miter.aig").exists()


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def run(name, out, timeout):
    work = out.resolve() / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    (work / "miter.ys").write_text(miter_script(name, work))
    start = time.time()
    build = subprocess.run(["yosys", "-q", "-l", "miter.log", "-s", "miter.ys"], cwd=work,
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if build.returncode == 0 and MUTANTS[name].get("guards") and not add_guards(name, work):
        return "error", time.time() - start
    if build.returncode != 0 or not (work / "miter.aig").exists():
        print(build.stdout[-3000:])
        return "error", time.time() - start

    # Sequential equivalence by induction over register correspondence
    try:
        prove = subprocess.run(["yosys-abc", "-c", "read_aiger miter.aig; print_stats; dprove -v"], cwd=work,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        text = prove.stdout
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode() + f"\ntime-out after {timeout} s\n"
    (work / "proof.log").write_text(text)

    if "Networks are equivalent." in text:
        verdict = "equivalent"
    elif "Networks are not equivalent." in text:
        verdict = "different"
    else:
        verdict = "undecided"
    return verdict, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutants", nargs="*", default=list(MUTANTS))
    parser.add_argument("--out", type=Path, default=ROOT / "build/mutant_proofs")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    failed = 0
    for name in args.mutants:
        if name not in MUTANTS:
            sys.exit(f"prove_mutant: no mutant named {name}")
        verdict, seconds = run(name, args.out, args.timeout)
        expected = MUTANTS[name]["expect"]
        ok = verdict == expected
        failed += not ok
        print(f"{name}: {verdict} in {seconds:.0f} s, expected {expected}: {'PASS' if ok else 'FAIL'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
