#!/usr/bin/env python3
"""The flow's timing of a routed database against sign-off's."""

import argparse
import concurrent.futures
import glob
import os
import re
import shlex
import subprocess
import sys
import time

import path_compare

HERE = os.path.dirname(os.path.abspath(__file__))
VIEW_TCL = os.path.join(HERE, "timing_view.tcl")
ROOT = os.path.dirname(HERE)

# Sign-off's names of the flow's two corners
SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}
SUFFIX = {"slow": "SS", "fast": "FF"}


def flow_libraries(lib_dir, corner):
    """The libraries of one corner as the ECO round reads them."""
    suffix = SUFFIX[corner]
    libs = []
    for vt in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            libs.append(sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_{suffix}_nldm_*.lib*"))[0])
        libs.append(f"{lib_dir}/asap7sc7p5t_SEQ_{vt}_{suffix}_nldm_220123.lib")
    libs.append(sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_INVBUF_RVT_{suffix}_nldm_*.lib*"))[0])
    libs.append(f"{lib_dir}/fakeram_256x128.lib")
    return libs


def signoff_inputs(script):
    """Libraries, layout, parasitics, constraints and variables that a sign-off timing script reads."""
    with open(script) as stream:
        text = stream.read()
    found = {}
    for key in ("libs", "odb", "spef", "sdc", "vars", "root"):
        match = re.search(rf"^set ::so::{key} (.*)$", text, re.M)
        if not match:
            raise SystemExit(f"flow_vs_signoff: {script} sets no ::so::{key}")
        value = match.group(1)
        if value.startswith("[list"):
            found[key] = shlex.split(value[len("[list"):-1])
        else:
            found[key] = shlex.split(value)[0]
    return found


class Runner:
    def __init__(self, args):
        self.args = args
        self.out = os.path.abspath(args.out)
        os.makedirs(self.out, exist_ok=True)

    def run(self, view):
        """Run one view with timing_view.tcl; its folder holds the reports."""
        name = view["name"]
        folder = os.path.join(self.out, name)
        env = dict(os.environ)
        env.update({
            "VIEW_NAME": name,
            "VIEW_CORNERS": " ".join(view["corners"]),
            "VIEW_DESIGN": view["design"],
            "VIEW_SDC": " ".join(view["sdc"]),
            "VIEW_CHECKS": view["checks"],
            "VIEW_OUT": folder,
            "VIEW_ROOT": ROOT,
            "VIEW_ALL_LIMIT": "1e9",
            "VIEW_VARS": " ".join(view.get("vars", [])) or "none",
            "VIEW_EXTRA_TCL": " ".join(view.get("extra", [])) or "none",
            "VIEW_ENDPOINTS": view.get("endpoints", "none"),
            "VIEW_SPEF_AGAIN": "1" if view.get("again") else "0",
        })
        for corner in view["corners"]:
            env[f"VIEW_LIBS_{corner}"] = " ".join(view["libs"][corner])
            env[f"VIEW_SPEF_{corner}"] = view["spef"]
        words = view["checks"].split()
        reports = [os.path.join(folder, f"{side}_{corner}.rpt") for side, corner in zip(words[0::3], words[1::3])]
        asked = ""
        if view.get("endpoints"):
            with open(view["endpoints"]) as stream:
                asked = stream.read()
        kept = os.path.join(folder, "asked.ends")
        if self.args.reuse and all(os.path.exists(path) for path in reports + [kept]):
            with open(kept) as stream:
                if stream.read() == asked:
                    print(f"flow_vs_signoff: {name} kept from an earlier run", flush=True)
                    return name
        command = shlex.split(view["tool"]) + ["-threads", "1", "-exit", "-no_init", VIEW_TCL]
        log = os.path.join(self.out, name + ".log")
        started = time.time()
        print(f"flow_vs_signoff: {name} started", flush=True)
        with open(log, "w") as stream:
            status = subprocess.call(command, env=env, stdout=stream, stderr=subprocess.STDOUT, cwd=self.out)
        if status != 0:
            raise SystemExit(f"flow_vs_signoff: {name} failed ({status}), see {log}")
        with open(kept, "w") as stream:
            stream.write(asked)
        print(f"flow_vs_signoff: {name} done in {time.time() - started:.0f} s", flush=True)
        return name

    def run_all(self, views):
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.args.jobs) as pool:
            for future in concurrent.futures.as_completed([pool.submit(self.run, view) for view in views]):
                future.result()

    def report(self, name, tag):
        return path_compare.read_report(os.path.join(self.out, name, tag + ".rpt"))

    def slacks(self, name, tag):
        return path_compare.read_slacks(os.path.join(self.out, name, tag + ".tsv"))

    def write_endpoints(self, file_name, entries):
        path = os.path.join(self.out, file_name)
        with open(path, "w") as stream:
            for side, corner, end in entries:
                stream.write(f"{side} {corner} {{{end}}}\n")
        return path


def worst_of(runner, name, checks):
    """(side, corner, endpoint) of each worst list of a view."""
    found = []
    words = checks.split()
    for side, corner in zip(words[0::3], words[1::3]):
        _, worst = runner.report(name, f"{side}_{corner}")
        found += [(side, corner, end) for end in worst]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--router", required=True, help="command of the router, which times the flow")
    parser.add_argument("--openroad", required=True, help="command of OpenROAD, sign-off's timer")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the database")
    parser.add_argument("--db", required=True, help="the router's database")
    parser.add_argument("--router-spef", required=True, help="the router's own extraction of it")
    parser.add_argument("--rcx-spef", required=True, help="flow/extract.tcl's extraction of it")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--period", required=True, help="core period of the functional mode, in ps")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reuse", action="store_true", help="keep the reports of views that asked for no endpoints")
    args = parser.parse_args()

    for key in ("db", "router_spef", "rcx_spef", "signoff", "platform"):
        setattr(args, key, os.path.abspath(getattr(args, key)))
        if not os.path.exists(getattr(args, key)):
            raise SystemExit(f"flow_vs_signoff: {getattr(args, key)} does not exist")
    runner = Runner(args)
    count = args.count
    lib_dir = os.path.join(args.platform, "lib", "NLDM")
    flow_libs = {corner: flow_libraries(lib_dir, corner) for corner in ("slow", "fast")}
    settings = os.path.join(ROOT, "tools", "pnr_timing.tcl")
    test_ports = os.path.join(ROOT, "flow", "test_ports.tcl")

    # Define the flow's views: the ECO round and the routed repair, before and after the fix
    router_checks = f"max slow {count} min fast {count} min slow {count}"
    flow = {"tool": args.router, "corners": ["slow", "fast"], "libs": flow_libs, "design": args.db,
            "sdc": ["constraints/func.sdc"], "vars": [f"CORE_PERIOD={args.period}"], "checks": router_checks}
    router_views = [
        dict(flow, name="eco_before", spef=args.router_spef),
        dict(flow, name="eco_rcx", spef=args.rcx_spef),
        dict(flow, name="eco_after", spef=args.rcx_spef, extra=[settings]),
        dict(flow, name="repair_before", spef=args.router_spef, extra=[test_ports], checks=f"min fast {count}"),
        dict(flow, name="repair_after", spef=args.rcx_spef, extra=[test_ports, settings], checks=f"min fast {count}"),
    ]

    # Define sign-off's views from its own timing scripts
    signoff_views = []
    for mode, corner, checks in (("func", "SS", f"max SS {count} min SS {count}"), ("func", "FF", f"min FF {count}"),
                                 ("func", "TT", f"min TT {count}"), ("shift", "FF", f"min FF {count}")):
        script = os.path.join(args.signoff, "timing", mode, corner, "sta.tcl")
        inputs = signoff_inputs(script)
        variables = [f"{name}={value}" for name, value in zip(inputs["vars"][0::2], inputs["vars"][1::2])]
        sdc = [os.path.relpath(path, inputs["root"]) for path in inputs["sdc"]]
        signoff_views.append({"name": f"signoff_{mode}_{corner}", "tool": args.openroad, "corners": [corner],
                              "libs": {corner: inputs["libs"]}, "design": inputs["odb"], "spef": inputs["spef"],
                              "sdc": sdc, "vars": variables, "checks": checks, "again": True})

    # Run the flow's views, sign-off's on their worst endpoints, then the flow's on sign-off's
    print("flow_vs_signoff: the flow's views", flush=True)
    runner.run_all(router_views)
    asked = []
    for view in router_views:
        asked += [(side, SIGNOFF_CORNER[corner], end) for side, corner, end in worst_of(runner, view["name"], view["checks"])]
    for view in signoff_views:
        corners = [(side, corner) for side, corner in zip(view["checks"].split()[0::3], view["checks"].split()[1::3])]
        view["endpoints"] = runner.write_endpoints(view["name"] + ".ends",
                                                   [entry for entry in asked if entry[:2] in corners])
    print("flow_vs_signoff: sign-off's views", flush=True)
    runner.run_all(signoff_views)
    back = {value: key for key, value in SIGNOFF_CORNER.items()}
    asked = [(side, back[corner], end) for side, corner, end in asked]
    for view in signoff_views:
        asked += [(side, back.get(corner, corner), end)
                  for side, corner, end in worst_of(runner, view["name"], view["checks"])]
    ends = runner.write_endpoints("flow.ends", [entry for entry in asked if entry[1] in ("slow", "fast")])
    print("flow_vs_signoff: the flow's views on sign-off's worst endpoints", flush=True)
    runner.run_all([dict(view, endpoints=ends) for view in router_views])

    write_tables(runner, count)
    return 0


def write_tables(runner, count):
    out = runner.out
    summary = []

    # Tabulate the worst endpoints, with the parts and the causes of each gap
    def table(name, side, corner, flow_tag, signoff_view, steps):
        signoff_paths, signoff_worst = runner.report(signoff_view, f"{side}_{corner}")
        views = {step: runner.report(step, flow_tag)[0] for step in steps}
        ends = list(signoff_worst[:count])
        for step in steps:
            ends += [end for end in runner.report(step, flow_tag)[1][:count] if end not in ends]
        header = ["endpoint"] + [f"{step}" for step in steps] + ["signoff"] + \
                 [f"before_{part}" for part in path_compare.PARTS] + \
                 [f"after_{part}" for part in path_compare.PARTS] + \
                 [f"{steps[index]}_to_{steps[index + 1]}" for index in range(len(steps) - 1)] + ["residual"]
        rows = []
        for end in ends:
            found = [views[step].get(end) for step in steps] + [signoff_paths.get(end)]
            if any(path is None for path in found):
                raise SystemExit(f"flow_vs_signoff: {name}: no path to {end} in every view")
            before = path_compare.effect(side, found[0], found[-1])
            after = path_compare.effect(side, found[-2], found[-1])
            steps_gap = [found[index]["slack"] - found[index + 1]["slack"] for index in range(len(found) - 1)]
            rows.append([end] + [path["slack"] for path in found] + [before[part] for part in path_compare.PARTS] +
                        [after[part] for part in path_compare.PARTS] + steps_gap)
        rows.sort(key=lambda row: row[len(steps) + 1])
        with open(os.path.join(out, name + ".tsv"), "w") as stream:
            stream.write("\t".join(header) + "\n")
            for row in rows:
                stream.write("\t".join([row[0]] + [f"{value:.1f}" for value in row[1:]]) + "\n")
        summary.append(f"{name}: {len(rows)} endpoints in {name}.tsv")

    table("setup_SS", "max", "SS", "max_slow", "signoff_func_SS", ["eco_before", "eco_rcx", "eco_after"])
    table("hold_FF", "min", "FF", "min_fast", "signoff_func_FF", ["eco_before", "eco_rcx", "eco_after"])
    table("hold_SS", "min", "SS", "min_slow", "signoff_func_SS", ["eco_before", "eco_rcx", "eco_after"])
    table("hold_FF_shift", "min", "FF", "min_fast", "signoff_shift_FF", ["repair_before", "repair_after"])

    # Summarize the gaps over all endpoints near failing
    def gaps(label, flow_view, flow_tag, signoff_view, signoff_tag, below):
        differences = path_compare.gap(runner.slacks(flow_view, flow_tag), runner.slacks(signoff_view, signoff_tag), below)
        numbers = path_compare.gap_summary(differences)
        summary.append(f"{label}: {numbers['count']} endpoints under {below:g} ps, flow less sign-off "
                       f"min {numbers['min']:.2f} 1% {numbers['p1']:.2f} median {numbers['median']:.2f} "
                       f"99% {numbers['p99']:.2f} max {numbers['max']:.2f} ({differences[-1][1]})")

    for state in ("before", "after"):
        gaps(f"setup SS func, {state}", f"eco_{state}", "max_slow", "signoff_func_SS", "max_SS", 200.0)
        gaps(f"hold FF func, {state}", f"eco_{state}", "min_fast", "signoff_func_FF", "min_FF", 50.0)
        gaps(f"hold SS func, {state}", f"eco_{state}", "min_slow", "signoff_func_SS", "min_SS", 50.0)
        gaps(f"hold FF shift, {state}", f"repair_{state}", "min_fast", "signoff_shift_FF", "min_FF", 50.0)
        gaps(f"hold FF func, routed repair {state}", f"repair_{state}", "min_fast", "signoff_func_FF", "min_FF", 50.0)

    # Check that the fast and slow corners bound hold at TT
    typical = runner.slacks("signoff_func_TT", "min_TT")
    slow = runner.slacks("signoff_func_SS", "min_SS")
    fast = runner.slacks("signoff_func_FF", "min_FF")
    bound = {end: min(slow[end], fast[end]) for end in typical if end in slow and end in fast}
    differences = path_compare.gap(typical, bound, 50.0)
    numbers = path_compare.gap_summary(differences)
    summary.append(f"hold TT less the lower of SS and FF: {numbers['count']} endpoints under 50 ps, "
                   f"min {numbers['min']:.2f} median {numbers['median']:.2f} ({differences[0][1]})")

    # Give each view's worst slacks
    for folder in sorted(os.listdir(out)):
        for tag_file in sorted(glob.glob(os.path.join(out, folder, "*.tsv"))):
            slacks = path_compare.read_slacks(tag_file)
            end = min(slacks, key=slacks.get)
            summary.append(f"worst {folder} {os.path.basename(tag_file)[:-4]}: {slacks[end]:.2f} ps at {end}")

    with open(os.path.join(out, "summary.txt"), "w") as stream:
        stream.write("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    sys.exit(main())
