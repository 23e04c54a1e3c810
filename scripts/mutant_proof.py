#!/usr/bin/env python3
# Equivalence proof of a mutated unit against the unchanged RTL

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GATE_CELL = "ICGx4_ASAP7_75t_L"


def run(command, log, cwd=None):
    with open(log, "w") as out:
        status = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        sys.exit(f"mutant proof: {command[0]} failed (exit {status}), see {log}\n" + "\n".join(tail))


def yosys(script, log):
    run(["yosys", "-q", "-l", str(log), "-p", script], str(log) + ".out")


def binary(value, width=32):
    return format(value, f"0{width}b")


def free_bit(module):
    """First bit number that no net, port or cell pin of the module uses."""
    used = [bit for net in module["netnames"].values() for bit in net["bits"]]
    used += [bit for port in module["ports"].values() for bit in port["bits"]]
    used += [bit for cell in module["cells"].values() for bits in cell["connections"].values() for bit in bits]
    return 1 + max(bit for bit in used if isinstance(bit, int))


def gates_to_enables(design, top):
    """Clock every register behind a clock gate from the gate's clock, with the gate's enable."""
    module = design["modules"][top]
    cells = module["cells"]
    next_bit = free_bit(module)

    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE_CELL:
            continue
        pins = cell["connections"]
        enable = next_bit
        next_bit += 1
        cells[name + ".enable"] = {
            "hide_name": 0, "type": "$or",
            "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "B_SIGNED": binary(0),
                           "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [enable]},
        }
        gates[pins["GCLK"][0]] = (pins["CLK"][0], enable)
        del cells[name]

    moved = 0
    for name, cell in list(cells.items()):
        pins = cell["connections"]
        if cell["type"] in ("$dff", "$dffe") and pins["CLK"][0] in gates:
            clock, enable = gates[pins["CLK"][0]]
            pins["CLK"] = [clock]
            if cell["type"] == "$dffe":
                both = next_bit
                next_bit += 1
                polarity = int(cell["parameters"]["EN_POLARITY"], 2)
                cells[name + ".enable"] = {
                    "hide_name": 0, "type": "$and" if polarity else "$lt",
                    "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "B_SIGNED": binary(0),
                                   "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                    "attributes": {},
                    "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": [enable] if polarity else pins["EN"],
                                    "B": pins["EN"] if polarity else [enable], "Y": [both]},
                }
                pins["EN"] = [both]
                cell["parameters"]["EN_POLARITY"] = binary(1)
            else:
                cell["type"] = "$dffe"
                cell["parameters"]["EN_POLARITY"] = binary(1)
                cell["port_directions"]["EN"] = "input"
                pins["EN"] = [enable]
            moved += 1
            continue
        for pin, bits in pins.items():
            if any(bit in gates for bit in bits):
                sys.exit(f"mutant proof: gated clock read by {cell['type']} {name}.{pin}, which only a register may be")
    for net in module["ports"].values():
        if any(bit in gates for bit in net["bits"]):
            sys.exit("mutant proof: a gated clock drives a port")
    return len(gates), moved


def connect_probes(design, top, lemma_ports):
    """Tie each probe of the lemma to the net of the same name in its copy."""
    module = design["modules"][top]
    netnames = module["netnames"]
    replace = {}
    for name, width in lemma_ports:
        copy, _, net = name.partition("_")
        target = netnames.get(f"u_{copy}.{net}")
        probe = netnames.get(f"probe_{name}")
        if copy not in ("gold", "mutant", "rules") or target is None or probe is None:
            sys.exit(f"mutant proof: the lemma input {name} names no net of either copy or the rules")
        if len(target["bits"]) != width or len(probe["bits"]) != width:
            sys.exit(f"mutant proof: the lemma input {name} has {width} bits, the net {len(target['bits'])}")
        replace.update(zip(probe["bits"], target["bits"]))
        del netnames[f"probe_{name}"]
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = [replace.get(bit, bit) for bit in bits]
    return len(replace)


def paired_start(design, top):
    """Start both copies in the same unknown state, a register of one copy alone in its own."""
    module = design["modules"][top]
    cells = module["cells"]
    netnames = module["netnames"]
    next_bit = free_bit(module)

    # Name every register bit by its place in either copy
    places = {}
    for name, net in netnames.items():
        copy, _, rest = name.partition(".")
        if copy in ("u_gold", "u_mutant") and rest:
            for offset, bit in enumerate(net["bits"]):
                places[bit] = min(places.get(bit, (rest, offset)), (rest, offset))
    fixed = {bit for net in netnames.values() if "init" in net["attributes"] for bit in net["bits"]}
    registers = [(name, cell) for name, cell in cells.items() if cell["type"] in ("$dff", "$dffe")]
    clocks = {cell["connections"]["CLK"][0] for _, cell in registers}
    if len(clocks) != 1:
        sys.exit(f"mutant proof: the miter has {len(clocks)} clocks, one is needed")

    # Add the start step register
    start = next_bit
    next_bit += 1
    cells["start_step_register"] = {
        "hide_name": 0, "type": "$dff",
        "parameters": {"CLK_POLARITY": binary(1), "WIDTH": binary(1)},
        "attributes": {},
        "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
        "connections": {"CLK": [clocks.pop()], "D": ["0"], "Q": [start]},
    }
    netnames["start_step"] = {"hide_name": 0, "bits": [start], "attributes": {"init": "1"}}

    # Show a free value in the start step, shared by the two copies of a register
    values = {}
    copies = {}
    shared = 0
    own = 0
    for name, cell in registers:
        output = cell["connections"]["Q"]
        if any(bit in fixed for bit in output):
            continue
        stored = list(range(next_bit, next_bit + len(output)))
        next_bit += len(output)
        first = []
        for bit in output:
            key = places.get(bit, ("", bit))
            copies.setdefault(key, []).append(bit)
            if key not in values:
                values[key] = next_bit
                next_bit += 1
                own += 1
            elif key[0]:
                shared += 1
            first.append(values[key])
        cell["connections"]["Q"] = stored
        if cell["type"] == "$dffe":
            # A register that loads nothing must hold the value shown, the start value included
            pins = cell["connections"]
            polarity = int(cell["parameters"]["EN_POLARITY"], 2)
            cells[name + ".hold"] = {
                "hide_name": 0, "type": "$mux",
                "parameters": {"WIDTH": binary(len(output))},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": output if polarity else pins["D"], "B": pins["D"] if polarity else output,
                                "S": pins["EN"], "Y": list(range(next_bit, next_bit + len(output)))},
            }
            pins["D"] = list(range(next_bit, next_bit + len(output)))
            next_bit += len(output)
            del pins["EN"]
            del cell["port_directions"]["EN"]
            del cell["parameters"]["EN_POLARITY"]
            cell["type"] = "$dff"
        cells[name + ".start"] = {
            "hide_name": 0, "type": "$mux",
            "parameters": {"WIDTH": binary(len(output))},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": stored, "B": first, "S": [start], "Y": output},
        }
    pairs = {key: bits for key, bits in copies.items() if key[0] and len(bits) == 2}
    return shared, own - shared, pairs


def assert_pairs(design, top, pairs, skipped):
    """Assert that every register bit held by both copies is equal in both, but for the skipped nets."""
    module = design["modules"][top]
    cells = module["cells"]
    template = next((cell for cell in cells.values()
                     if cell["type"] == "$check" and cell["parameters"]["FLAVOR"] == "assert"), None)
    if template is None:
        sys.exit("mutant proof: the miter has no assertion to copy")
    next_bit = free_bit(module)
    gold = []
    mutant = []
    for (name, _), bits in sorted(pairs.items()):
        if name not in skipped:
            gold.append(bits[0])
            mutant.append(bits[1])
    equal = next_bit
    cells["register_pairs.equal"] = {
        "hide_name": 0, "type": "$eq",
        "parameters": {"A_SIGNED": binary(0), "A_WIDTH": binary(len(gold)), "B_SIGNED": binary(0),
                       "B_WIDTH": binary(len(mutant)), "Y_WIDTH": binary(1)},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": gold, "B": mutant, "Y": [equal]},
    }
    check = json.loads(json.dumps(template))
    check["connections"]["A"] = [equal]
    check["connections"]["EN"] = ["1"]
    check["attributes"] = {"keep": template["attributes"]["keep"]}
    cells["register_pairs.assert"] = check
    return len(gold)


def miter_source(unit, ports, rules_module, rules_ports, lemma_module=None, lemma_ports=()):
    lines = [f"// Miter of {unit} and its mutant", "", "module miter ("]
    inputs = [(name, port) for name, port in ports.items() if port["direction"] == "input"]
    outputs = [(name, port) for name, port in ports.items() if port["direction"] == "output"]
    lines.append(",\n".join(f"  input logic [{len(port['bits']) - 1}:0] {name}" for name, port in inputs))
    lines += [");", ""]
    for name, port in outputs:
        lines.append(f"  logic [{len(port['bits']) - 1}:0] gold_{name}, mutant_{name};")
    lines.append("")
    for copy, module in (("gold", unit), ("mutant", unit + "_mutant")):
        connections = [f"    .{name}({name})" for name, _ in inputs]
        connections += [f"    .{name}({copy}_{name})" for name, _ in outputs]
        lines += [f"  {module} u_{copy} (", ",\n".join(connections), "  );", ""]
    lines += [f"  {rules_module} u_rules (", ",\n".join(f"    .{name}({name})" for name in rules_ports), "  );", ""]
    if lemma_module:
        for name, width in lemma_ports:
            lines.append(f"  logic [{width - 1}:0] probe_{name};")
        connections = ",\n".join(f"    .{name}(probe_{name})" for name, _ in lemma_ports)
        lines += ["", f"  {lemma_module} u_lemma (", connections, "  );", ""]
    lines.append("  always @* begin")
    for name, _ in outputs:
        lines.append(f"    assert (gold_{name} == mutant_{name});")
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines)


def verdict_line(args, label, verdict, seconds, start, detail, log):
    summary = f"{label}: {verdict} in {seconds:.1f} s ({time.time() - start:.0f} s in all)" + detail
    if args.expect == "pass" and verdict == "PASS":
        print(summary + ", equivalent as required")
        return 0
    if args.expect == "fail" and verdict == "FAIL":
        print(summary + ", refused as required")
        return 0
    print(summary + f", expected {'a proof' if args.expect == 'pass' else 'a counterexample'}; see {log}")
    return 1


def prove_by_induction(args, label, out, start):
    """Prove the miter by k-induction, with pdr beside it to find a counterexample."""
    (out / "induction.sby").write_text(
        "[options]\n"
        "mode prove\n"
        f"depth {args.depth}\n"
        f"timeout {args.timeout}\n"
        "\n"
        "[engines]\n"
        "smtbmc yices\n"
        "abc pdr\n"
        "\n"
        "[script]\n"
        "read_json miter.json\n"
        "hierarchy -top miter\n"
        "\n"
        "[files]\n"
        "miter.json\n")
    print(f"{label}: proving by induction over {args.depth} steps, pdr beside it, at most {args.timeout} s",
          flush=True)
    proof_start = time.time()
    log = out / "induction.log"
    with open(log, "w") as output:
        try:
            subprocess.run(["sby", "-f", "induction.sby", "-d", "induction"], cwd=out, stdout=output,
                           stderr=subprocess.STDOUT, timeout=args.timeout + 300)
        except subprocess.TimeoutExpired:
            output.write("\nmutant proof: sby did not stop\n")
    text = log.read_text()
    done = re.findall(r"DONE \((\w+)", text)
    verdict = done[-1] if done and done[-1] in ("PASS", "FAIL") else "UNDECIDED"
    engine = re.findall(r"summary: (engine_\d+ \([^)]*\)) returned", text)
    failed = re.findall(r"failed assertion (\S+) at (\S*)\s*step (\d+)", text)
    detail = f", {engine[0]} decided" if engine else ""
    if failed:
        name, place, step = failed[0]
        detail += f", {Path(place).name if place else name} failed in step {step}"
    return verdict_line(args, label, verdict, time.time() - proof_start, start, detail, log)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", required=True, help="module of the unit, e.g. mps_host_link")
    parser.add_argument("--patch", required=True, help="patch that gives the mutant")
    parser.add_argument("--rules", required=True, help="module with the input rules (assumptions)")
    parser.add_argument("--lemma", help="module with assertions on nets of both copies, proved with the miter")
    parser.add_argument("--equal-registers", action="store_true",
                        help="also prove equal every register that both copies hold, but for those the lemma "
                             "reads in the mutant")
    parser.add_argument("--expect", choices=["pass", "fail"], required=True)
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--engine", choices=["pdr", "induction"], default="pdr",
                        help="pdr after scorr, or induction beside pdr")
    parser.add_argument("--depth", type=int, default=2, help="steps of the induction")
    args = parser.parse_args()

    label = f"{Path(args.patch).stem} ({args.unit})"
    start = time.time()
    out = Path(args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    (out / "src").mkdir(parents=True)
    unit_file = f"rtl/{args.unit}.sv"
    gate_file = ROOT / "rtl/mps_clock_gate.sv"

    # Apply the patch to a copy of the unit
    print(f"{label}: applying {args.patch}", flush=True)
    (out / "src/rtl").mkdir()
    shutil.copy(ROOT / unit_file, out / "src" / unit_file)
    with open(ROOT / args.patch) as patch:
        status = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(out / "src")],
                                stdin=patch, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if status.returncode != 0:
        sys.exit(f"mutant proof: the patch does not apply\n{status.stdout}")
    mutant = (out / "src" / unit_file).read_text()
    if mutant == (ROOT / unit_file).read_text():
        sys.exit("mutant proof: the patch changes nothing")
    mutant, count = re.subn(rf"^module {args.unit}\b", f"module {args.unit}_mutant", mutant, flags=re.M)
    if count != 1:
        sys.exit(f"mutant proof: no module {args.unit} in the patched copy")
    (out / "mutant.sv").write_text(mutant)

    # Read the ports and the rules
    cell_file = ROOT / "tests/formal/icg_cell.v"
    slang = "read_slang --single-unit --ignore-timing --ignore-assertions --no-implicit-memories"
    yosys(f"read_verilog -lib {cell_file}; {slang} --top {args.unit} {gate_file} {ROOT / unit_file}; "
          f"hierarchy -top {args.unit}; write_json {out / 'ports.json'}", out / "ports.log")
    ports = json.loads((out / "ports.json").read_text())["modules"][args.unit]["ports"]
    rules_text = (ROOT / args.rules).read_text()
    rules_module = re.search(r"^module (\w+)", rules_text, re.M).group(1)
    rules_ports = re.findall(r"^\s*input\s+logic\s+(?:\[[^]]*\]\s*)?(\w+)", rules_text, re.M)
    missing = [name for name in rules_ports if name not in ports]
    if missing:
        sys.exit(f"mutant proof: the rules name inputs that {args.unit} lacks: {missing}")
    lemma_module = None
    lemma_ports = []
    sources = f"{ROOT / args.rules} {out / 'miter.sv'}"
    if args.lemma:
        lemma_text = (ROOT / args.lemma).read_text()
        lemma_module = re.search(r"^module (\w+)", lemma_text, re.M).group(1)
        for high, name in re.findall(r"^\s*input\s+logic\s+(?:\[(\d+):0\]\s*)?(\w+)", lemma_text, re.M):
            lemma_ports.append((name, int(high or 0) + 1))
        sources = f"{ROOT / args.lemma} " + sources
    (out / "miter.sv").write_text(miter_source(args.unit, ports, rules_module, rules_ports, lemma_module, lemma_ports))

    # Build the miter, then clock gated registers by enables
    print(f"{label}: building the miter of {len(ports)} ports", flush=True)
    yosys(f"read_verilog -lib {cell_file}; "
          f"{slang} --top {args.unit} --top {args.unit}_mutant {gate_file} {ROOT / unit_file} {out / 'mutant.sv'}; "
          f"read_verilog -formal -sv {sources}; "
          f"hierarchy -check -top miter; proc; flatten; memory; opt_clean; "
          f"select -assert-none t:$mem_v2 t:$dlatch t:$adff t:$aldff t:$dffsr; "
          f"write_json {out / 'miter_cells.json'}", out / "miter.log")
    design = json.loads((out / "miter_cells.json").read_text())
    probes = connect_probes(design, "miter", lemma_ports)
    gates, moved = gates_to_enables(design, "miter")
    shared, alone, pairs = paired_start(design, "miter")
    if args.equal_registers:
        skipped = {name.partition("_")[2] for name, _ in lemma_ports if name.startswith("mutant_")}
        asserted = assert_pairs(design, "miter", pairs, skipped)
    (out / "miter.json").write_text(json.dumps(design))
    print(f"{label}: {gates} clock gates read as enables of {moved} registers", flush=True)
    print(f"{label}: {shared} register bits start equal in both copies, {alone} in one copy only", flush=True)
    if args.lemma:
        print(f"{label}: {probes} bits of both copies read by the lemma {lemma_module}, proved with the miter",
              flush=True)
    if args.equal_registers:
        print(f"{label}: {asserted} register bits asserted equal in both copies, the lemma's own excepted",
              flush=True)

    if args.engine == "induction":
        return prove_by_induction(args, label, out, start)

    # Write the miter as AIGER, assertions as bad states and assumptions as constraints
    yosys(f"read_json {out / 'miter.json'}; hierarchy -top miter; async2sync; chformal -assume -early; "
          f"setundef -undriven -anyseq; opt -fast; techmap; opt -fast; dffunmap; aigmap; opt_clean; setundef -zero -init; "
          f"write_aiger -zinit -map {out / 'miter.aim'} {out / 'miter.aig'}", out / "aiger.log")

    # Merge the registers that both copies share, then prove what is left
    # scorr proves its merges by induction from the start state, so the reduced miter fails
    # exactly when the whole one does.
    script = (f"read_aiger {out / 'miter.aig'}; fold; strash; print_stats; scorr; print_stats; dc2; orpos; "
              f"print_stats; {args.engine} -T {args.timeout}; write_cex -a {out / 'counterexample.aiw'}")
    print(f"{label}: proving with {args.engine} after scorr, at most {args.timeout} s", flush=True)
    proof_start = time.time()
    try:
        status = subprocess.run(["yosys-abc", "-c", script], cwd=out, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=args.timeout + 60)
        text = status.stdout
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode() + "\nmutant proof: ABC did not stop\n"
    (out / "abc.log").write_text(text)
    proof_seconds = time.time() - proof_start
    sizes = re.findall(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", text)
    step = re.findall(r"was asserted in frame (\d+)", text)
    if "Property proved" in text and not step:
        verdict = "PASS"
    elif step:
        verdict = "FAIL"
    else:
        verdict = "UNDECIDED"
    if sizes:
        print(f"{label}: {sizes[0][2]} registers and {sizes[0][3]} AND gates, "
              f"{sizes[-1][2]} and {sizes[-1][3]} after scorr", flush=True)

    detail = f", counterexample in frame {step[-1]}" if step else ""
    return verdict_line(args, label, verdict, proof_seconds, start, detail, out / "abc.log")


if __name__ == "__main__":
    sys.exit(main())
