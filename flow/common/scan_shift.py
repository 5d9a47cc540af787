#!/usr/bin/env python3
"""Scan shift test of a stitched netlist against its chain list."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

KIT_CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVOURS = ["R", "L", "SL"]
REPO = Path(__file__).resolve().parents[2]
MACRO_MODELS = [REPO / "macros" / name for name in ("fakeram_256x128.sv", "fakeram7_128x64.sv", "fakeregfile_128x64.sv")]
HARNESS = REPO / "tb/scan/kva_scan_tb.sv"


class ChainError(Exception):
    pass


def read_chains(path):
    """Chains of one level: {bit: (clock, [(flop, polarity)], out_polarity)} and its passes."""
    path = Path(path)
    if not path.is_file():
        raise ChainError(f"{path}: no chain list")
    chains = {}
    passes = []
    level = None
    chain = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words:
            raise ChainError(f"{where}: empty line")
        kind = words[0]
        if kind == "level" and len(words) == 2 and level is None:
            level = words[1]
        elif kind == "left_out" and len(words) == 3 and words[2].isdigit():
            pass
        elif kind == "wire_um" and len(words) == 2 and re.fullmatch(r"[0-9.]+", words[1]):
            pass
        elif kind == "chain" and len(words) == 4 and chain is None and words[1].isdigit() and words[3].isdigit():
            chain = {"bit": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": [], "in": None}
        elif kind == "in" and len(words) == 2 and chain is not None and chain["in"] is None:
            chain["in"] = words[1]
        elif kind == "flop" and len(words) == 4 and chain is not None and words[3] in "+-" and len(words[3]) == 1:
            if words[2] != chain["clock"]:
                raise ChainError(f"{where}: {words[1]} on {words[2]} in a chain of {chain['clock']}")
            chain["flops"].append((words[1], words[3]))
        elif kind == "out" and len(words) == 3 and chain is not None and words[2] in ("+", "-"):
            chain["out"] = (words[1], words[2])
        elif kind == "end" and len(words) == 2 and chain is not None and words[1] == str(chain["bit"]):
            check_chain(chain, where)
            if chain["bit"] in chains:
                raise ChainError(f"{where}: chain {chain['bit']} listed twice")
            chains[chain["bit"]] = (chain["clock"], chain["flops"], chain["out"][1])
            chain = None
        elif kind == "pass" and len(words) == 6 and chain is None:
            passes.append(words[1:])
        else:
            raise ChainError(f"{where}: unparsed line: {line}")
    if chain is not None:
        raise ChainError(f"{path}: chain {chain['bit']} has no end")
    if level is None or not chains:
        raise ChainError(f"{path}: no level or no chains")
    return level, chains, passes


def check_chain(chain, where):
    flops = chain["flops"]
    bit = chain["bit"]
    if chain["in"] is None or "out" not in chain:
        raise ChainError(f"{where}: chain {bit} lacks its in or out port")
    if len(flops) != chain["length"]:
        raise ChainError(f"{where}: chain {bit} lists {len(flops)} flops, its header {chain['length']}")
    # Every link inverts, so the polarity alternates from + at the first flop
    for place, (name, polarity) in enumerate(flops):
        if polarity != "+-"[place % 2]:
            raise ChainError(f"{where}: {name}, place {place + 1} of chain {bit}, has polarity {polarity}")
    if chain["out"][1] != "+-"[len(flops) % 2]:
        raise ChainError(f"{where}: chain {bit} ends with polarity {chain['out'][1]}")


def port_bit(name, base):
    match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)
    if not match:
        raise ChainError(f"port {name} is not a bit of {base}")
    return int(match.group(1))


def netlist_ports(path, module):
    """Direction and width of every port of a module in a written netlist."""
    text = Path(path).read_text()
    start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        raise ChainError(f"{path}: no module {module}")
    end = text.index("endmodule", start.end())
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", text[start.end():end], re.M):
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high else 1
        ports[name] = (direction, width)
    if not ports:
        raise ChainError(f"{path}: module {module} has no ports")
    return ports


def escaped(name):
    return "\\" + name + " "


def delay_flop_output(match):
    module = match.group(0)
    delayed, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", module)
    if count != 1:
        raise ChainError(f"kit flop model without one output buffer: {module.split('(')[0]}")
    return delayed


def cell_models(work):
    """The kit's cell models in every threshold flavour, with a delay on flop outputs.

    The kit gives models of the RVT cells only, and the other flavours differ only in their name.
    Flop outputs get 10 ps and clock paths none, so that a flop behind a clock gate or clock mux
    takes its neighbour's old value whatever order the simulator settles the edge in.
    """
    models = []
    for name in CELL_FILES:
        source = KIT_CELLS / name
        if not source.is_file():
            raise ChainError(f"{source}: kit cell models missing")
        text = re.sub(r"module (?:DFF|SDF)\w+ \(.*?endmodule", delay_flop_output, source.read_text(), flags=re.S)
        for flavour in FLAVOURS:
            target = work / f"cells_{flavour}_{name}"
            target.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            models.append(target)
    return models


def shift_plan(lengths):
    """Bits at the scan inputs and expected flop states, for chains of the given lengths.

    Patterns are loaded back to back, each taking as many cycles as the longest chain, and the
    last is unloaded with zeros. The first two are stream patterns (alternating, then a single
    one). Each later pattern gives flop k of chain c bit b of k xor c, so any two flops of a
    chain, and the flops in one place of any two chains, differ in at least one pattern. A swap
    in the list or two chains on the wrong ports are then seen.
    """
    longest = max(lengths)
    bits = max(1, longest.bit_length(), (len(lengths) - 1).bit_length())
    patterns = ["alternating", "walking_one"] + [f"place_bit_{bit}" for bit in range(bits)]
    cycles = (len(patterns) + 1) * longest
    streams = []
    states = []
    for chain, length in enumerate(lengths):
        stream = [0] * cycles
        chain_states = []
        for index, pattern in enumerate(patterns):
            end = (index + 1) * longest
            state = []
            for place in range(1, length + 1):
                cycle = end - place
                if pattern == "alternating":
                    stream[cycle] = cycle % 2
                    state.append(stream[cycle] ^ ((place - 1) % 2))
                elif pattern == "walking_one":
                    stream[cycle] = 1 if place == length else 0
                    state.append(stream[cycle] ^ ((place - 1) % 2))
                else:
                    bit = int(pattern.rsplit("_", 1)[1])
                    value = ((place ^ chain) >> bit) & 1
                    state.append(value)
                    stream[cycle] = value ^ ((place - 1) % 2)
            chain_states.append(state)
        streams.append(stream)
        states.append(chain_states)
    checks = [(index + 1) * longest - 1 for index in range(len(patterns))]
    return patterns, cycles, streams, states, checks


def write_memories(work, lengths, plan):
    patterns, cycles, streams, states, checks = plan
    ports = len(lengths)
    stimulus = []
    expected = []
    care = []
    for cycle in range(cycles):
        bits_in = []
        bits_out = []
        bits_care = []
        for chain, length in enumerate(lengths):
            bits_in.append(streams[chain][cycle])
            # After edge cycle+1 the output shows the input of edge cycle+1-length, inverted once
            # for every flop and once more by the last flop's QN
            source = cycle + 1 - length
            if source >= 0:
                bits_out.append(streams[chain][source] ^ (length % 2))
                bits_care.append(1)
            else:
                bits_out.append(0)
                bits_care.append(0)
        stimulus.append("".join(str(bit) for bit in reversed(bits_in)))
        expected.append("".join(str(bit) for bit in reversed(bits_out)))
        care.append("".join(str(bit) for bit in reversed(bits_care)))
    (work / "stimulus.mem").write_text("\n".join(stimulus) + "\n")
    (work / "expected.mem").write_text("\n".join(expected) + "\n")
    (work / "care.mem").write_text("\n".join(care) + "\n")
    (work / "checks.mem").write_text("\n".join(f"{cycle:x}" for cycle in checks) + "\n")
    assert ports == len(streams)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain list of the level")
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--block-chains", help="chain list of the hardened block")
    parser.add_argument("--block-netlist", help="stitched netlist of the hardened block")
    parser.add_argument("--probe-blocks", action="store_true", help="probe the flops inside the blocks too")
    parser.add_argument("--clock", required=True, help="port that carries the shift clock")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--simulator", required=True, help="command that runs a file list in a folder")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        level, chains, passes = read_chains(args.chains)
        block_chains = None
        if passes:
            if not args.block_chains or not args.block_netlist:
                raise ChainError(f"{args.chains}: scan bits pass through blocks, and no block chain list or netlist was given")
            _, block_chains, _ = read_chains(args.block_chains)
        for path in [args.netlist] + ([args.block_netlist] if passes else []):
            if not Path(path).is_file():
                raise ChainError(f"{path}: no netlist")

        # One entry per scan port bit: (length, probes as (hierarchical QN, place))
        routes = {}
        for bit, (clock, flops, _) in chains.items():
            routes[bit] = (len(flops), [(f"dut.{escaped(name)}.QN", place) for place, (name, _) in enumerate(flops, 1)])
        for port_in, inst, block_in, block_out, port_out in passes:
            bit = port_bit(port_in, "scan_in")
            if port_bit(port_out, "scan_out") != bit:
                raise ChainError(f"a pass joins {port_in} and {port_out}")
            block_bit = port_bit(block_in, "scan_in")
            if port_bit(block_out, "scan_out") != block_bit or block_bit not in block_chains:
                raise ChainError(f"{port_in} passes {inst}, which has no chain {block_in}")
            _, flops, _ = block_chains[block_bit]
            probes = []
            if args.probe_blocks:
                probes = [(f"dut.{escaped(inst)}.{escaped(name)}.QN", place) for place, (name, _) in enumerate(flops, 1)]
            if bit in routes:
                raise ChainError(f"scan bit {bit} is both a chain and a pass")
            routes[bit] = (len(flops), probes)

        ports = netlist_ports(args.netlist, level)
        width = ports.get("scan_in", (None, 0))[1]
        if sorted(routes) != list(range(width)) or ports.get("scan_out", (None, 0))[1] != width:
            raise ChainError(f"{args.chains}: chains cover bits {sorted(routes)[:3]}..., the netlist has {width} scan ports")
        if args.clock not in ports:
            raise ChainError(f"{args.netlist}: no clock port {args.clock}")

        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        lengths = [routes[bit][0] for bit in range(width)]
        plan = shift_plan(lengths)
        write_memories(work, lengths, plan)
        patterns, cycles, _, states, checks = plan

        # Probes and the flop states expected at each check, QN being the complement
        probe_names = []
        probe_rows = [[] for _ in patterns]
        for bit in range(width):
            for name, place in routes[bit][1]:
                probe_names.append((bit, place, name))
                for index in range(len(patterns)):
                    probe_rows[index].append(1 - states[bit][index][place - 1])
        probes = max(len(probe_names), 1)
        (work / "probe.mem").write_text("\n".join(
            "".join(str(value) for value in reversed(row)) if row else "0" for row in probe_rows) + "\n")

        (work / "kva_scan_sizes.svh").write_text(
            f"localparam int PORTS = {width};\n"
            f"localparam int CYCLES = {cycles};\n"
            f"localparam int PROBES = {probes};\n"
            f"localparam int CHECKS = {len(patterns)};\n"
            f"localparam string DATA_DIR = \"{work.resolve()}\";\n")

        # The level in shift mode: clock from the harness, resets held off, other inputs low
        lines = [f"{level} dut ("]
        connections = []
        for name, (direction, port_width) in ports.items():
            if name == args.clock:
                value = "clk_shift"
            elif name in ("scan_mode", "scan_en"):
                value = "1'b1"
            elif name in ("scan_in", "scan_out"):
                value = name
            elif direction == "input" and name.startswith("rst"):
                value = f"{port_width}'b" + "1" * port_width
            elif direction == "input":
                value = f"{port_width}'b0"
            else:
                value = ""
            connections.append(f"  .{name}({value})")
        lines.append(",\n".join(connections))
        lines.append(");")
        for index, (_, _, name) in enumerate(probe_names):
            lines.append(f"assign probe[{index}] = {name};")
        if not probe_names:
            lines.append("assign probe = '0;")
        (work / "kva_scan_dut.svh").write_text("\n".join(lines) + "\n")

        models = cell_models(work)
        files = [str(path) for path in models + MACRO_MODELS]
        files.append(str(Path(args.netlist).resolve()))
        if passes:
            files.append(str(Path(args.block_netlist).resolve()))
        files.append(str(HARNESS))
        (work / "files.f").write_text("\n".join(files) + "\n")
    except ChainError as error:
        print(f"scan shift: {error}", file=sys.stderr)
        return 1

    prepared = time.monotonic()
    log_path = work / "sim.log"
    with open(log_path, "w") as log:
        result = subprocess.run(args.simulator.split() + [str(work.resolve())], stdout=log, stderr=subprocess.STDOUT)
    finished = time.monotonic()
    log_text = log_path.read_text()

    # Name the flops behind probe mismatches
    for match in re.finditer(r"mismatch probe check (\d+) index (\d+) expected (\d) got (\S+)", log_text):
        check, index, want, got = match.groups()
        bit, place, name = probe_names[int(index)]
        print(f"scan shift: {patterns[int(check)]}: chain {bit} place {place} {name.strip()} QN expected {want}, got {got}")
    for match in re.finditer(r"mismatch stream cycle (\d+) port (\d+) expected (\d) got (\S+)", log_text):
        cycle, port, want, got = match.groups()
        print(f"scan shift: scan_out[{port}] at cycle {cycle} expected {want}, got {got}")
    summary = re.search(r"^scan shift: \d+ cycles.*$", log_text, re.M)
    passed = result.returncode == 0 and re.search(r"^scan shift: pass$", log_text, re.M) is not None
    print(f"scan shift: {level}, {width} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(probe_names)} probed, {len(patterns)} patterns")
    if summary:
        print(summary.group(0))
    print(f"scan shift: set-up {prepared - started:.0f} s, simulation {finished - prepared:.0f} s, log {log_path}")
    if not passed:
        print(f"scan shift: FAIL (simulator exit {result.returncode})")
        return 1
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
