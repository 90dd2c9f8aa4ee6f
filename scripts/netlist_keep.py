#!/usr/bin/env python3
"""Keep the reference netlist of every module that synthesis has only mapped again.

Usage: netlist_keep.py NEW_NETLIST REFERENCE_NETLIST[.gz] OUT_NETLIST REPORT WORK_DIR LIBERTY...

A module of the new netlist is replaced by the reference netlist's module of the same name when
both have the same ports and yosys proves them equivalent, with each register matched by name.
Every other module keeps its new mapping. Exit status 0 on success, 2 when the proof run cannot
be read.
"""

import gzip
import os
import re
import shutil
import subprocess
import sys

MODULE_RE = re.compile(r"^module (\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def split_modules(text):
    modules = {}
    order = []
    for match in MODULE_RE.finditer(text):
        start = match.start()
        end = text.index("\nendmodule", start) + len("\nendmodule\n")
        name = match.group(1).strip()
        modules[name] = text[start:end]
        order.append(name)
    return modules, order


def port_declarations(body):
    return [line.strip() for line in body.splitlines()
            if re.match(r"\s*(input|output|inout)\b", line)]


def instance_types(body):
    return set(re.findall(r"^  (\\\S+ |[A-Za-z_]\w*) +(?:\\\S+ |[A-Za-z_]\w*) *\(", body, re.M))


def proof_copy(body, name, new_name, modules):
    """The module renamed, clock gates replaced by a model, and each register's output on a named wire."""
    header_end = body.index(";") + 1
    text = "module " + new_name + " " + body[len("module ") + len(name):header_end].lstrip() + \
        body[header_end:]
    for cell in sorted(instance_types(body)):
        cell_name = cell.strip()
        if cell_name.startswith("\\hqs_clock_gate"):
            text = text.replace("\n  " + cell + " ", "\n  keep_gate_model ")
        elif cell_name.startswith("ICG"):
            text = text.replace("\n  " + cell + " ", "\n  keep_icg_model ")
        elif cell_name in modules:
            return None
    state = []
    for match in re.finditer(r"^  (DFF\w+) (\\\S+ |\w+) \((.*?)\);", text, re.M | re.S):
        register = match.group(2).strip().lstrip("\\").split("$")[0]
        output = re.search(r"\.QN?\(([^()]*)\)", match.group(3))
        if output is None:
            return None
        state.append((register, output.group(1).strip()))
    if len({register for register, _ in state}) != len(state):
        return None
    wires = "".join("  wire \\keep_state.%s ;\n  assign \\keep_state.%s  = %s;\n" %
                    (register, register, net) for register, net in state)
    return text[:text.rindex("endmodule")] + wires + "endmodule\n"


# Clock gates as plain gates, the same model on both sides
GATE_MODEL = """module keep_gate_model(input clk, input enable, input test_enable, output gated_clk);
  assign gated_clk = clk & (enable | test_enable);
endmodule
module keep_icg_model(input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
"""


def main():
    new_path, reference_path, out_path, report_path, work_dir = sys.argv[1:6]
    liberties = sys.argv[6:]
    shutil.rmtree(work_dir, ignore_errors=True)
    os.makedirs(work_dir)

    new_text = read_text(new_path)
    new_modules, new_order = split_modules(new_text)
    reference_modules, _ = split_modules(read_text(reference_path))

    # Candidates
    candidates = []
    for name in new_order:
        reference = reference_modules.get(name)
        if reference is None or reference == new_modules[name]:
            continue
        if port_declarations(reference) != port_declarations(new_modules[name]):
            continue
        candidates.append(name)

    # Proof copies
    proofs = {}
    pairs = {}
    for index, name in enumerate(candidates):
        gold = proof_copy(reference_modules[name], name, "gold_%d" % index, new_modules)
        gate = proof_copy(new_modules[name], name, "gate_%d" % index, new_modules)
        if gold is None or gate is None:
            continue
        pairs[index] = name
        proofs[index] = gold + gate

    # The proofs run in parallel batches, each reading the libraries once.
    jobs = max(1, min(int(os.environ.get("NUM_CORES", "1")), len(pairs)))
    batches = [list(pairs)[start::jobs] for start in range(jobs)]
    processes = []
    for batch_index, batch in enumerate(batches):
        design = os.path.join(work_dir, "pairs_%d.v" % batch_index)
        with open(design, "w") as handle:
            handle.write(GATE_MODEL)
            for index in batch:
                handle.write(proofs[index])
        script = os.path.join(work_dir, "prove_%d.ys" % batch_index)
        with open(script, "w") as handle:
            for liberty in liberties:
                handle.write("read_liberty -ignore_miss_func %s\n" % liberty)
            handle.write("read_verilog %s\n" % design)
            for index in batch:
                handle.write("flatten gold_%d gate_%d\n" % (index, index))
                handle.write("rename -hide gold_%d/w:_* gate_%d/w:_*\n" % (index, index))
                handle.write("equiv_make gold_%d gate_%d equiv_%d\n" % (index, index, index))
                handle.write("equiv_induct equiv_%d\n" % index)
                handle.write("tee -o %s/status_%d.txt equiv_status equiv_%d\n" % (work_dir, index, index))
        log = open(os.path.join(work_dir, "prove_%d.log" % batch_index), "w")
        processes.append((subprocess.Popen(["yosys", "-q", "-s", script], stdout=log,
                                           stderr=subprocess.STDOUT), log, batch_index))
    for process, log, batch_index in processes:
        process.wait()
        log.close()
        if process.returncode != 0:
            print("netlist_keep: proof batch %d failed (exit %d), see %s/prove_%d.log" %
                  (batch_index, process.returncode, work_dir, batch_index))
            return 2

    # Proven modules take the reference mapping
    kept = []
    report = []
    for index, name in pairs.items():
        status_path = os.path.join(work_dir, "status_%d.txt" % index)
        if not os.path.exists(status_path):
            print("netlist_keep: no proof status for %s" % name)
            return 2
        status = read_text(status_path)
        found = re.search(r"Found (\d+) \$equiv cells", status)
        unproven = re.search(r"(\d+) are proven and (\d+) are unproven", status)
        if found and "Equivalence successfully proven" in status:
            kept.append(name)
            report.append("kept       %s (%s $equiv cells proven)" % (name, found.group(1)))
        elif unproven:
            report.append("remapped   %s (%s of %d unproven)" % (name, unproven.group(2),
                          int(unproven.group(1)) + int(unproven.group(2))))
        else:
            print("netlist_keep: cannot read the proof status of %s" % name)
            return 2
    for name in candidates:
        if name not in pairs.values():
            report.append("remapped   %s (not provable: other module instances or unmatched registers)" % name)

    out_text = new_text
    for name in kept:
        out_text = out_text.replace(new_modules[name], reference_modules[name])
    with open(out_path, "w") as handle:
        handle.write(out_text)
    with open(report_path, "w") as handle:
        handle.write("modules differing from the reference with equal ports: %d, kept: %d\n" %
                     (len(candidates), len(kept)))
        handle.write("\n".join(report) + "\n")
    print("netlist_keep: %d of %d remapped modules keep the reference netlist" % (len(kept), len(candidates)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
