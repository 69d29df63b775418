#!/usr/bin/env python3
# Scan shift check

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

PROJECT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"
SRAM_MODEL = PROJECT / "tb" / "models" / "fakeram_256x128.sv"
PATTERN_CYCLES = 64 + 256
MIN_COMPARED = 64


def bit_net(port, width, index):
    return port if width == 1 and index == 0 else f"{port}[{index}]"


def trace_chain(index, drivers, aliases, ports, scan_in, scan_out):
    """Follow a chain from its scan output back to its scan input."""
    in_width = ports[scan_in][1]
    out_width = ports[scan_out][1]
    chain = {"index": index, "flops": [], "inversions": 0, "error": None}
    if index >= out_width or index >= in_width:
        chain["error"] = f"no port {scan_in}[{index}] or {scan_out}[{index}]"
        return chain

    start = bit_net(scan_in, in_width, index)
    net = bit_net(scan_out, out_width, index)
    seen = set()
    while True:
        if net in seen:
            chain["error"] = f"loop at net {net}"
            return chain
        seen.add(net)
        if net == start:
            break
        if net in aliases:
            net = aliases[net]
            continue
        if netlist.is_constant(net):
            chain["error"] = f"tied to constant {net}"
            return chain
        driver = drivers.get(net)
        if driver is None:
            port = net.split("[")[0]
            if port in ports and ports[port][0] == "input":
                chain["error"] = f"reaches input {net} instead of {start}"
            else:
                chain["error"] = f"net {net} has no cell driver"
            return chain
        kind, master, name, pins = driver
        if kind == "scan_flop":
            chain["flops"].append(name)
            if pins["_out"] == "QN":
                chain["inversions"] += 1
            net = pins.get("SI")
        elif kind == "buffer":
            net = pins.get("A")
        elif kind == "inverter":
            chain["inversions"] += 1
            net = pins.get("A")
        elif kind == "latch":
            net = pins.get("D")
        else:
            chain["error"] = f"net {net} is driven by {master} {name}"
            return chain
        if not net:
            chain["error"] = f"{master} {name} has an open input"
            return chain

    chain["flops"].reverse()
    return chain


def classify(master):
    base = netlist.CELL_SUFFIX.match(master).group(1)
    if re.match(r"SDF[HL]x", base):
        return "scan_flop"
    if re.match(r"(BUFx|HB\d)", base):
        return "buffer"
    if re.match(r"(INVx|CKINVDCx)", base):
        return "inverter"
    if re.match(r"D[HL]Lx", base):
        return "latch"
    if re.match(r"ICGx", base):
        return "clock_gate"
    return "other"


def clock_root(net, drivers, aliases, ports, cache):
    """Port at the root of a clock net, through buffers and clock gates."""
    path = []
    root = None
    while root is None:
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        if not net:
            root = "?open"
            break
        if net in aliases:
            net = aliases[net]
            continue
        driver = drivers.get(net)
        if driver is None:
            root = net if net in ports else f"?{net}"
            break
        kind, _, _, pins = driver
        if kind in ("buffer", "inverter"):
            net = pins.get("A")
        elif kind == "clock_gate":
            net = pins.get("CLK")
        else:
            root = f"?{net}"
    for visited in path:
        cache[visited] = root
    return root


def prepare(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    source = Path(args.netlist)
    if not source.is_file():
        raise SystemExit(f"error: no netlist at {source}")
    print(f"scan shift: reading {source}")

    cells = netlist.read_kit_cells()
    port_list = netlist.read_ports(source, args.top)
    ports = {name: (direction, width) for name, direction, width in port_list}
    instances, assigns = netlist.read_instances(source, args.top)
    print(f"scan shift: {len(instances)} instances, {len(ports)} ports")

    for port in (args.scan_in, args.scan_out, args.scan_enable, args.test_mode):
        if port not in ports:
            raise SystemExit(f"error: the netlist has no port {port}")
    if ports[args.scan_in][1] is None or ports[args.scan_out][1] is None:
        raise SystemExit("error: scan ports without a constant width")

    # Drivers of every net
    drivers = {}
    scan_flops = []
    plain_flops = {}
    for master, name, pins in instances:
        info = netlist.cell_info(cells, master)
        if info is None:
            continue
        kind = classify(master)
        if kind == "scan_flop":
            scan_flops.append(name)
        elif info["flop"]:
            plain_flops[master] = plain_flops.get(master, 0) + 1
        for pin, net in pins.items():
            if info["dir"].get(pin) == "output" and net:
                drivers[net] = (kind, master, name, {**pins, "_out": pin})
    aliases = {left: right for left, right in assigns}

    expected_clocks = args.chain_clocks.split(",") if args.chain_clocks else None
    if expected_clocks and len(expected_clocks) != args.chains:
        raise SystemExit(f"error: --chain-clocks names {len(expected_clocks)} clocks for {args.chains} chains")
    chains = [trace_chain(i, drivers, aliases, ports, args.scan_in, args.scan_out) for i in range(args.chains)]
    clock_pins = {name: pins.get("CLK") for _, name, pins in instances if name in set(scan_flops)}
    cache = {}
    for chain in chains:
        chain["length"] = len(chain["flops"])
        chain["polarity"] = chain["inversions"] % 2
        chain["clocks"] = sorted({clock_root(clock_pins[name], drivers, aliases, ports, cache) for name in chain["flops"]})
        if not chain["error"] and len(chain["clocks"]) > 1:
            chain["error"] = f"flops on several clocks: {' '.join(chain['clocks'])}"
        if not chain["error"] and expected_clocks and chain["clocks"] != [expected_clocks[chain["index"]]]:
            chain["error"] = f"on clock {' '.join(chain['clocks'])}, expected {expected_clocks[chain['index']]}"
        state = chain["error"] or (f"{chain['length']} scan flops, {chain['inversions']} inversions, "
                                   f"clock {' '.join(chain['clocks'])}")
        print(f"scan shift: chain {chain['index']} in the netlist: {state}")

    stitched = {name for chain in chains for name in chain["flops"]}
    unstitched = sorted(set(scan_flops) - stitched)
    print(f"scan shift: {len(scan_flops)} scan flops, {len(stitched)} on chains")
    for master, count in sorted(plain_flops.items()):
        print(f"scan shift: {count} {master} without scan")

    longest = max([chain["length"] for chain in chains] + [1])
    cycles = longest + PATTERN_CYCLES
    summary = {"netlist": str(source), "chains": chains, "scan_flops": len(scan_flops),
               "unstitched": unstitched, "cycles": cycles, "extra_chains": ports[args.scan_in][1] - args.chains}
    (work / "chains.json").write_text(json.dumps(summary, indent=1))

    # Harness: clocks on the shift clock, resets off, test inputs high
    width = min(ports[args.scan_in][1], ports[args.scan_out][1])
    held = {args.scan_enable: "1'b1", args.test_mode: "1'b1"}
    for reset in args.reset:
        name, _, level = reset.partition("=")
        if level not in ("low", "high"):
            raise SystemExit(f"error: reset {name} needs =low or =high")
        held[name] = "1'b1" if level == "low" else "1'b0"
    connections = []
    for name, direction, port_width in port_list:
        if name in args.clock:
            connections.append(f"    .{name} (shift_clock)")
        elif name == args.scan_in:
            connections.append(f"    .{name} (chain_in[{port_width - 1}:0])" if port_width > 1 else f"    .{name} (chain_in[0])")
        elif name == args.scan_out:
            connections.append(f"    .{name} (chain_out[{port_width - 1}:0])" if port_width > 1 else f"    .{name} (chain_out[0])")
        elif name in held:
            connections.append(f"    .{name} ({held[name]})")
        elif direction == "input":
            connections.append(f"    .{name} ('0)")
        else:
            connections.append(f"    .{name} ()")
    harness = [
        "// Scan shift harness, generated by scripts/scan_shift/run.py",
        "`timescale 1ns/1ps",
        "",
        "module scan_harness (",
        "  input  logic shift_clock,",
        f"  input  logic [{args.chains - 1}:0] chain_in,",
        f"  output logic [{args.chains - 1}:0] chain_out",
        ");",
        "",
    ]
    if width < args.chains:
        harness.append(f"  assign chain_out[{args.chains - 1}:{width}] = 'x;")
    harness += [f"  {args.top} dut (", ",\n".join(connections), "  );", "", "endmodule", ""]
    (work / "scan_harness.sv").write_text("\n".join(harness))
    (work / "scan_shift_params.svh").write_text(
        f"localparam int CHAINS = {args.chains};\nlocalparam int CYCLES = {cycles};\n")

    # File list for the simulator
    netlist.write_flavor_wrappers(work / "asap7_flavors.v", cells)
    files = [f"+incdir+{work.resolve()}", str((work / "asap7_flavors.v").resolve())]
    files += [str(path) for path in netlist.kit_model_files()]
    files += [str(SRAM_MODEL), str(source.resolve()), str((work / "scan_harness.sv").resolve()), str(BENCH)]
    (work / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan shift: {cycles} shift cycles; bench files in {work}")


def read_log(log, chains, cycles):
    streams_in = [[] for _ in range(chains)]
    streams_out = [[] for _ in range(chains)]
    started = ended = False
    line_pattern = re.compile(r"^SHIFT (\d+) ([01xz]+) ([01xzXZ]+)\s*$")
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.startswith("SHIFT START"):
            started = True
            continue
        if line.startswith("SHIFT END"):
            ended = True
            continue
        found = line_pattern.match(line)
        if not found:
            continue
        cycle = int(found.group(1))
        bits_in = found.group(2).lower()
        bits_out = found.group(3).lower()
        if len(bits_in) != chains or len(bits_out) != chains or cycle != len(streams_in[0]):
            raise SystemExit(f"error: unreadable bench line: {line}")
        for chain in range(chains):
            streams_in[chain].append(bits_in[chains - 1 - chain])
            streams_out[chain].append(bits_out[chains - 1 - chain])
    if not started or not ended or len(streams_in[0]) != cycles:
        raise SystemExit(f"error: the bench log {log} is incomplete "
                         f"({len(streams_in[0])} of {cycles} cycles, end marker {'seen' if ended else 'missing'})")
    return ["".join(s) for s in streams_in], ["".join(s) for s in streams_out]


def find_delay(stream_in, stream_out):
    """Smallest delay, and polarity, at which the output repeats the input."""
    inverted = stream_in.translate(str.maketrans("01", "10"))
    for delay in range(0, len(stream_in) - MIN_COMPARED + 1):
        window = stream_out[delay:]
        if window == stream_in[:len(window)]:
            return delay, 0
        if window == inverted[:len(window)]:
            return delay, 1
    return None, None


def describe_output(stream_out):
    known = stream_out.lstrip("xz")
    if not known:
        return "output unknown throughout"
    if "x" in known or "z" in known:
        return f"output unknown again after cycle {len(stream_out) - len(known)}"
    if len(set(known)) == 1:
        return f"output stuck at {known[0]} from cycle {len(stream_out) - len(known)}"
    return "no delay matches the pattern"


def check(args):
    work = Path(args.work)
    summary = json.loads((work / "chains.json").read_text())
    chains = summary["chains"]
    streams_in, streams_out = read_log(args.log, len(chains), summary["cycles"])

    failures = 0
    print(f"{'chain':>5} {'clock':>6} {'netlist':>8} {'found':>8} {'polarity':>9}  result")
    for chain in chains:
        index = chain["index"]
        delay, polarity = find_delay(streams_in[index], streams_out[index])
        expected = "inverted" if chain["polarity"] else "true"
        found_polarity = "-" if polarity is None else ("inverted" if polarity else "true")
        if chain["error"]:
            result = f"FAIL broken in the netlist: {chain['error']}"
        elif delay is None:
            result = f"FAIL broken: {describe_output(streams_out[index])}"
        elif delay != chain["length"]:
            result = f"FAIL length {delay} disagrees with {chain['length']} scan flops"
        elif polarity != chain["polarity"]:
            result = f"FAIL polarity {found_polarity}, the netlist gives {expected}"
        else:
            result = "PASS"
        failures += result != "PASS"
        found = "-" if delay is None else str(delay)
        clock = ",".join(chain["clocks"]) or "-"
        print(f"{index:>5} {clock:>6} {chain['length']:>8} {found:>8} {found_polarity:>9}  {result}")

    if summary["extra_chains"] > 0:
        print(f"FAIL the netlist has {summary['extra_chains']} more scan inputs than the {len(chains)} chains checked")
        failures += 1
    if summary["unstitched"]:
        shown = ", ".join(summary["unstitched"][:5])
        print(f"FAIL {len(summary['unstitched'])} scan flops are on no chain: {shown}")
        failures += 1

    total = sum(chain["length"] for chain in chains)
    print(f"scan shift: {total} of {summary['scan_flops']} scan flops shifted in {len(chains)} chains")
    print(f"SCAN SHIFT {'FAIL' if failures else 'PASS'}: {summary['netlist']}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift check of a stitched netlist")
    sub = parser.add_subparsers(dest="step", required=True)

    first = sub.add_parser("prepare", help="trace the chains and write the bench inputs")
    first.add_argument("--netlist", required=True)
    first.add_argument("--work", required=True)
    first.add_argument("--top", default="ilb")
    first.add_argument("--chains", type=int, default=8)
    first.add_argument("--clock", action="append", default=[])
    first.add_argument("--reset", action="append", default=[], help="NAME=low or NAME=high")
    first.add_argument("--chain-clocks", help="clock port of each chain, in chain order, separated by commas")
    first.add_argument("--scan-in", default="scan_in")
    first.add_argument("--scan-out", default="scan_out")
    first.add_argument("--scan-enable", default="scan_en")
    first.add_argument("--test-mode", default="scan_mode")

    second = sub.add_parser("check", help="compare the shifted streams")
    second.add_argument("--work", required=True)
    second.add_argument("--log", required=True)

    args = parser.parse_args()
    if args.step == "prepare":
        if not args.clock:
            parser.error("give at least one --clock")
        prepare(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
