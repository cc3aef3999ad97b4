#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STDCELL = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
SEQUENTIAL_MODEL = os.path.join(STDCELL, "asap7sc7p5t_SEQ_RVT_TT_220101.v")
SRAM_MODEL = os.path.join(ROOT, "sim/fakeram7_64x256.sv")
SRAM_CELL = "fakeram7_64x256"
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "endmodule"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_R$")


class CheckError(Exception):
    pass


def cell_models():
    paths = [os.path.join(STDCELL, name) for name in CELL_MODELS]
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"cell model {path} is missing")
    return paths


def model_ports(cell):
    with open(SEQUENTIAL_MODEL) as handle:
        text = handle.read()
    match = re.search(r"module\s+%s\s*\(([^)]*)\);(.*?)endmodule" % re.escape(cell), text, re.S)
    if not match:
        raise CheckError(f"no model of {cell} in {SEQUENTIAL_MODEL}")
    order = [port.strip() for port in match.group(1).split(",")]
    outputs = set()
    for line in match.group(2).splitlines():
        declaration = re.match(r"\s*output\s+(.*);", line)
        if declaration:
            outputs.update(name.strip() for name in declaration.group(1).split(","))
    return order, outputs


# The kit ships Verilog for RVT only, so every threshold voltage maps to the RVT model, which has
# the same function. Each flip-flop's output is delayed by 10 ps through a wrapper, because in a
# zero-delay netlist a register behind a clock gate or a deeper clock buffer would otherwise take
# the new value of a register clocked a delta cycle earlier.
def prepare_netlist(source, work):
    if not os.path.isfile(source):
        raise CheckError(f"netlist {source} is missing")
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text)

    flops = set()
    lines = text.splitlines()
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and FLOP.match(match.group(1)):
            flops.add(match.group(1))
            lines[number] = line.replace(match.group(1), match.group(1) + "_delayed", 1)

    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write("\n".join(lines) + "\n")

    wrappers = os.path.join(work, "flop_wrappers.v")
    with open(wrappers, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for cell in sorted(flops):
            order, outputs = model_ports(cell)
            inputs = [port for port in order if port not in outputs]
            handle.write(f"\nmodule {cell}_delayed ({', '.join(order)});\n")
            handle.write(f"  output {', '.join(sorted(outputs))};\n")
            handle.write(f"  input {', '.join(inputs)};\n")
            for port in sorted(outputs):
                handle.write(f"  wire {port}_cell;\n")
                handle.write(f"  assign #0.01 {port} = {port}_cell;\n")
            connections = ", ".join(
                f".{port}({port}_cell)" if port in outputs else f".{port}({port})" for port in order)
            handle.write(f"  {cell} u_cell ({connections});\n")
            handle.write("endmodule\n")
    return netlist, wrappers, sorted(flops)


def parse_modules(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"\s*module\s+(\\\S+|[\w$]+)", line)
            if header:
                current = header.group(1)
                modules[current] = []
                continue
            if re.match(r"\s*endmodule", line):
                current = None
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1), match.group(2)))
    return modules


def path_segment(name):
    if name.startswith("\\"):
        return name + " "
    return name


def find_instances(path, top, cell):
    # Verilog references below the top, escaped names ending in a space
    modules = parse_modules(path)
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")
    found = []

    def walk(module, prefix):
        for master, name in modules.get(module, []):
            reference = prefix + [name]
            if master == cell:
                found.append((".".join(path_segment(part) for part in reference),
                              ".".join(part.lstrip("\\") for part in reference)))
            elif master in modules:
                walk(master, reference)

    walk(top, [])
    return found


def run(command, log, timeout):
    try:
        completed = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        with open(log, "w") as handle:
            handle.write(output)
        raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + completed.stdout)
    return completed.returncode, completed.stdout


def finish(name, passed, detail):
    print(f"{name} {'PASS' if passed else 'FAIL'} {detail}")
    sys.exit(0 if passed else 1)


def sram_watch(work, references):
    path = os.path.join(work, "sram_watch.svh")
    with open(path, "w") as handle:
        for reference, name in references:
            pins = [f"dut.{reference}.{pin}" for pin in ("ce_in", "we_in", "addr_in")]
            handle.write(f'    check_sram("{name}", {", ".join(pins)});\n')
    return path


def rtl_sources(source):
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(source, name) for name in design["files"]]
    includes = [os.path.join(source, name) for name in design.get("inc") or []]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"RTL file {path} is missing")

    # Macro instances of the top, each with its wrapper's macro inside
    top = os.path.join(source, "rtl", design["top"] + ".sv")
    with open(top) as handle:
        names = re.findall(r"^\s*mfc_sram_64x256\s+(\w+)", handle.read(), re.M)
    references = [(f"{name}.u_ram", name) for name in names]
    return files, includes, references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="synthesised or later netlist of mfc; without it the RTL is simulated")
    parser.add_argument("--source", default=ROOT, help="checkout whose design.json and RTL are simulated")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/reset_xcheck"))
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    kind = "netlist" if arguments.netlist else "rtl"
    work = os.path.join(arguments.work, kind)
    os.makedirs(work, exist_ok=True)
    testbench = os.path.join(ROOT, "tests/xcheck/mfc_xcheck_tb.sv")

    try:
        if arguments.netlist:
            netlist, wrappers, flops = prepare_netlist(arguments.netlist, work)
            if not flops:
                raise CheckError(f"no flip-flop cell found in {arguments.netlist}")
            references = find_instances(netlist, "mfc", SRAM_CELL)
            sources = [netlist, wrappers] + cell_models()
            includes = []
        else:
            sources, includes, references = rtl_sources(arguments.source)
            sources = sources + [SEQUENTIAL_MODEL]
        if len(references) != 6:
            raise CheckError(f"found {len(references)} line buffer macros, expected 6")
        sram_watch(work, references)

        image = os.path.join(work, "xcheck.vvp")
        command = ["iverilog", "-g2012", "-o", image, "-s", "mfc_xcheck_tb", "-I", work]
        for include in includes:
            command += ["-I", include]
        command += sources + [SRAM_MODEL, testbench]
        code, output = run(command, os.path.join(work, "compile.log"), arguments.timeout)
        if code != 0:
            print("\n".join(output.splitlines()[-20:]))
            raise CheckError(f"Icarus could not build the {kind} simulation, see {work}/compile.log")

        command = ["vvp", "-n", image] + (["+netlist"] if arguments.netlist else [])
        code, output = run(command, os.path.join(work, "run.log"), arguments.timeout)
    except CheckError as error:
        finish("reset_xcheck", False, f"{kind}: {error}")

    lines = [line for line in output.splitlines() if line.startswith("XCHECK")]
    print("\n".join(lines))
    passed = code == 0 and "XCHECK PASS" in lines
    summary = next((line[len("XCHECK "):] for line in lines if line.startswith("XCHECK beats")), "no summary")
    unknown = re.search(r"unknown scores (\d+)", summary)
    if arguments.netlist and unknown and int(unknown.group(1)):
        print(f"note: score and index unknown in {unknown.group(1)} results, which four-state gates cannot "
              "resolve; the random-start gate simulation judges those bits")
    finish("reset_xcheck", passed, f"{kind} ({summary}), log {work}/run.log")


if __name__ == "__main__":
    main()
