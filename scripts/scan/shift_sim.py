#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCAN_CONTROLS = {"scan_en", "scan_in", "scan_out", "test_mode", "tck", "tms", "tdi", "trst_n"}


def read_chain_list(path, prefix, offset):
    chains = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                fields = dict(zip(words[2::2], words[3::2]))
                chains.append({
                    "block": bool(prefix),
                    "in": shift_port(fields["in"], offset),
                    "out": shift_port(fields["out"], offset),
                    "length": int(fields["length"]),
                    "parity": int(fields["parity"]),
                    "clocks": fields["clock"].split(","),
                    "flops": [],
                })
                continue
            if len(words) != 6 or not chains:
                sys.exit(f"{path}:{number}: not a chain list row")
            kind, parity, name = words[2], int(words[4]), words[5]
            if kind == "flop":
                chains[-1]["flops"].append((int(words[1]), parity, prefix + [unescape(name)]))
    for chain in chains:
        positions = [flop[0] for flop in chain["flops"]]
        if positions != list(range(1, chain["length"] + 1)):
            sys.exit(f"{path}: a chain from {chain['in']} does not list flops 1 to {chain['length']} in order")
    return chains


def shift_port(name, offset):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if not match:
        sys.exit(f"scan port {name} has no bit index")
    return match.group(1), int(match.group(2)) + offset


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_ports(netlists, top):
    for path in netlists:
        with open(path) as netlist:
            text = netlist.read()
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not match:
            continue
        ports = {}
        for direction, high, low, names in re.findall(
                r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2)):
            width = abs(int(high) - int(low)) + 1 if high else 1
            for name in names.split(","):
                ports[name.strip()] = (direction, width)
        return ports
    sys.exit(f"no module {top} in {', '.join(netlists)}")


def write_header(path, top, ports, chains):
    # a partition's chains run on the top's clocks of the same name
    clocks = sorted({clock for chain in chains for clock in chain["clocks"] if not chain["block"] or clock in ports})
    longest = max(chain["length"] for chain in chains)
    code_bits = ((longest + 1) * len(chains)).bit_length()
    lines = []
    if "test_mode" in ports:
        lines.append("`define SCAN_TEST_MODE_PORT")
    elif all(name in ports for name in ("tck", "tms", "tdi")):
        lines.append("`define SCAN_TAP")
        if "trst_n" in ports:
            lines.append("`define SCAN_TAP_RESET")
    else:
        sys.exit(f"{top} has neither a test_mode port nor a TAP")
    for clock in clocks:
        if clock not in ports:
            sys.exit(f"chain clock {clock} is no port of {top}")
    if not clocks:
        sys.exit(f"no chain clock is a port of {top}")

    def array(values):
        return "'{" + ", ".join(values) + "}"

    lines += [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int MAX_LENGTH = {longest};",
        f"localparam int CODE_BITS = {code_bits};",
        "localparam int LENGTH [CHAINS] = " + array(str(c["length"]) for c in chains) + ";",
        "localparam int IN_BIT [CHAINS] = " + array(str(c["in"][1]) for c in chains) + ";",
        "localparam int OUT_BIT [CHAINS] = " + array(str(c["out"][1]) for c in chains) + ";",
        "localparam bit OUT_PARITY [CHAINS] = " + array(str(c["parity"]) for c in chains) + ";",
        "localparam string IN_NAME [CHAINS] = " + array(f'"{c["in"][0]}[{c["in"][1]}]"' for c in chains) + ";",
        "localparam string OUT_NAME [CHAINS] = " + array(f'"{c["out"][0]}[{c["out"][1]}]"' for c in chains) + ";",
    ]
    parities = []
    for chain in chains:
        bits = ["0"] * longest
        for position, parity, _ in chain["flops"]:
            bits[longest - position] = str(parity)
        parities.append(f"{longest}'b" + "".join(bits))
    lines.append("localparam bit [MAX_LENGTH:1] FLOP_PARITY [CHAINS] = " + array(parities) + ";")

    # PORTS
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input" and name in clocks:
            lines.append(f"wire {name} = shift_clock;")
        elif direction == "input":
            lines.append(f"logic {vector}{name};")
        else:
            lines.append(f"wire {vector}{name};")
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in ports:
            sys.exit(f"{top} has no port {name}")
    lines.append("initial begin")
    for name, (direction, width) in ports.items():
        if direction == "input" and name not in clocks and name not in SCAN_CONTROLS:
            value = "'1" if name.endswith("_n") else "'0"
            lines.append(f"  {name} = {value};")
    if "trst_n" in ports:
        lines.append("  trst_n = 1'b1;")
    for name in ("tck", "tms", "tdi"):
        if name in ports:
            lines.append(f"  {name} = 1'b0;")
    lines.append("end")
    lines.append(f"{top} dut (.*);")

    # FLOP OUTPUTS
    lines.append("wire [MAX_LENGTH:1] observed [CHAINS];")
    for index, chain in enumerate(chains):
        for position, _, instance in chain["flops"]:
            hierarchy = ".".join(verilog_name(part) for part in ["dut"] + instance)
            lines.append(f"assign observed[{index}][{position}] = {hierarchy}.QN;")
        for position in range(chain["length"] + 1, longest + 1):
            lines.append(f"assign observed[{index}][{position}] = 1'b0;")
    with open(path, "w") as header:
        header.write("\n".join(lines) + "\n")


def cell_models(netlists):
    if "FLOW_HOME" not in os.environ:
        sys.exit("FLOW_HOME must point at the flow scripts that hold the ASAP7 platform")
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    models = sorted(os.path.join(folder, name) for name in os.listdir(folder)
                    if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    models.append(os.path.join(folder, "empty.v"))
    used = set()
    for path in netlists:
        with open(path) as netlist:
            used |= set(re.findall(r"_ASAP7_75t_(L|SL|R)\b", netlist.read()))
    return models, sorted(used - {"R"})


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a final netlist through every chain.")
    parser.add_argument("--netlist", action="append", required=True, help="final netlist, repeated for partitions")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--chains", required=True, help="chain list of the top module's own chains")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("INSTANCE", "CHAINS", "OFFSET"),
                        help="a partition instance, its chain list and the first scan port bit it takes")
    parser.add_argument("--model", action="append", default=[], help="macro model (default rtl/models/*.v)")
    parser.add_argument("--work", required=True, help="folder for the generated testbench and log")
    parser.add_argument("--name", default="shift simulation", help="name for the verdict line")
    parser.add_argument("--simulator", required=True,
                        help="command that is run as: SIMULATOR -f FILELIST --top shift_tb")
    arguments = parser.parse_args()

    chains = read_chain_list(arguments.chains, [], 0)
    for instance, path, offset in arguments.block:
        chains += read_chain_list(path, instance.split("."), int(offset))
    if not chains:
        sys.exit(f"{arguments.chains} lists no chains")
    ports = read_ports(arguments.netlist, arguments.top)

    # Every scan port bit must start or end exactly one listed chain
    for name, end in (("scan_in", "in"), ("scan_out", "out")):
        width = ports.get(name, ("", 0))[1]
        bits = sorted(chain[end][1] for chain in chains)
        if bits != list(range(width)):
            missing = sorted(set(range(width)) - set(bits))
            sys.exit(f"{name} has {width} bits, but the chain lists cover {len(set(bits))} of them "
                     f"(first missing {missing[:4]}, {len(bits) - len(set(bits))} repeated)")
    os.makedirs(arguments.work, exist_ok=True)
    write_header(os.path.join(arguments.work, "shift_tb_dut.svh"), arguments.top, ports, chains)

    # CELL MODELS
    # The kit ships RVT models only. The other flavours are the same
    # functions, so renamed copies are written beside the testbench.
    models, flavours = cell_models(arguments.netlist)
    copies = []
    for flavour in flavours:
        copy = os.path.join(arguments.work, f"cells_{flavour}.v")
        with open(copy, "w") as target:
            for model in models:
                with open(model) as source:
                    target.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source.read()))
        copies.append(copy)
    models += copies
    macros = arguments.model or sorted(
        os.path.join(REPOSITORY, "rtl", "models", name) for name in os.listdir(os.path.join(REPOSITORY, "rtl", "models")))

    file_list = os.path.join(arguments.work, "shift_tb.f")
    with open(file_list, "w") as listing:
        listing.write(f"+incdir+{os.path.abspath(arguments.work)}\n")
        for path in models + macros + arguments.netlist + [os.path.join(REPOSITORY, "scripts", "scan", "shift_tb.sv")]:
            listing.write(os.path.abspath(path) + "\n")

    # RUN
    print(f"{arguments.name}: {len(chains)} chains, {sum(c['length'] for c in chains)} flops, "
          f"longest {max(c['length'] for c in chains)}", flush=True)
    start = time.time()
    log_path = os.path.join(arguments.work, "shift_tb.log")
    command = arguments.simulator.split() + ["-f", file_list, "--top", "shift_tb"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        output, status = result.stdout, result.returncode
    except OSError as problem:
        output, status = f"{problem}\n", 1
    with open(log_path, "w") as log:
        log.write(output)

    # VERDICT
    # Every chain must report, with no mismatch, and the simulator must exit cleanly
    lines = output.splitlines()
    summary = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line.strip())]
    for line in lines:
        if line.startswith("chain ") or "watchdog" in line:
            print(line)
    print(f"{arguments.name}: {time.time() - start:.0f} s, log in {log_path}")
    if summary:
        passed, failed = (int(word) for word in re.findall(r"\d+", summary[-1]))
    else:
        print("\n".join(lines[-30:]))
        passed, failed = 0, len(chains)
    if status != 0 and failed == 0:
        print(f"{arguments.name}: the simulator exited with {status}")
        passed, failed = 0, len(chains)
    print(f"{passed} passed, {failed} failed")
    verdict = "PASS" if failed == 0 and passed == len(chains) else "FAIL"
    print(f"{arguments.name}: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    # A list or netlist that cannot be read is a failure with a verdict line too
    try:
        main()
    except (OSError, ValueError, KeyError) as problem:
        print(f"shift simulation: {problem}")
        print("shift simulation: FAIL")
        sys.exit(1)
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("shift simulation: FAIL")
            sys.exit(1)
        raise
