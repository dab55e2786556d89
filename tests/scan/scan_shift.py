import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time

import liberty
from netlist import Netlist

SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|\.)stage1(\$.*)?$")
# flops switch a little after the clock edge, because the models have no delays and a flop behind more clock
# buffers would otherwise see its neighbour's new value in the same edge
FLOP_DELAY_NS = 0.1


class Fault(Exception):
    pass


def edge_pin(cell):
    return liberty.edge(cell.ff.get("clocked_on"))[1].lstrip("!")


# scan inputs and scan_out ports that a net reaches through buffers and inverters
def forward(design, net):
    reached = []
    pending = [(design.find(net), False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in design.port_nets.get(net, []):
            if re.fullmatch(r"scan_out\[\d+\]", port):
                reached.append(("port", port, inverted))
        for instance, pin in design.loads.get(net, []):
            cell = design.cells[design.instances[instance][0]]
            if cell.scan_in == pin:
                reached.append(("flop", instance, inverted))
                continue
            follower = cell.follower()
            if follower and follower[0] == pin:
                output = design.instances[instance][1].get(cell.outputs()[0])
                if output is not None:
                    pending.append((design.find(output), inverted != follower[1]))
    return reached


# input port behind a net, through buffers, inverters and, for clocks, clock gates
def source(design, net, clock_pins=False):
    inverted = False
    for _ in range(10000):
        net = design.find(net)
        ports = [port for port in design.port_nets.get(net, []) if design.ports[port] == "input"]
        if ports:
            return ports[0], inverted
        if net.startswith("1'b"):
            raise Fault(f"it is tied to {net}")
        if net in design.constants:
            raise Fault(f"net {net} is tied to {design.constants[net]}")
        if net not in design.drivers:
            raise Fault(f"net {net} has no driver")
        instance, _ = design.drivers[net]
        cell_name, pins = design.instances[instance]
        cell = design.cells[cell_name]
        follower = cell.follower()
        if follower:
            inverted = inverted != follower[1]
            net = pins[follower[0]]
        elif clock_pins and cell.gating:
            net = pins[cell.pins_with("clock_gate_clock_pin")[0]]
        else:
            raise Fault(f"net {net} comes from {instance} ({cell_name}), which is no buffer or inverter")
    raise Fault(f"net {net} is driven by a loop")


def trace(design):
    flops = {instance for instance, (cell, _) in design.instances.items() if design.cells[cell].scan_in}
    inputs = sorted((port for port in design.ports if re.fullmatch(r"scan_in\[\d+\]", port)),
                    key=lambda port: int(port[8:-1]))
    chains = []
    faults = []
    chained = set()
    clocks = {}
    for port in inputs:
        index = int(port[8:-1])
        members = []
        parities = []
        inverted = False
        net = port
        end = None
        try:
            while True:
                reached = forward(design, net)
                if len(reached) != 1:
                    after = members[-1] if members else port
                    if not reached:
                        raise Fault(f"chain {index} is broken after {after}")
                    raise Fault(f"chain {index} forks after {after} to " + ", ".join(item[1] for item in reached))
                kind, target, parity = reached[0]
                inverted = inverted != parity
                if kind == "port":
                    end = target
                    break
                if target in chained:
                    raise Fault(f"chain {index} reaches {target} a second time")
                chained.add(target)
                members.append(target)
                parities.append(inverted)
                cell_name, pins = design.instances[target]
                cell = design.cells[cell_name]
                if cell.scan_out not in pins:
                    raise Fault(f"chain {index} stops at {target}, whose {cell.scan_out} is open")
                net = pins[cell.scan_out]
        except Fault as fault:
            faults.append(str(fault))
            continue
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends on {end}")
            continue
        if not members:
            faults.append(f"chain {index} holds no flop")
            continue

        # clock and scan enable of every member
        domains = {}
        stray_enables = []
        for instance in members:
            cell_name, pins = design.instances[instance]
            cell = design.cells[cell_name]
            clock_net = design.find(pins[edge_pin(cell)])
            try:
                if clock_net not in clocks:
                    clocks[clock_net] = source(design, clock_net, clock_pins=True)
                domains.setdefault(clocks[clock_net], []).append(instance)
                enable, enable_inverted = source(design, pins[cell.scan_enable])
                if enable != "scan_en" or enable_inverted:
                    stray_enables.append(f"{instance} from {'inverted ' if enable_inverted else ''}{enable}")
            except Fault as fault:
                stray_enables.append(f"{instance}: {fault}")
        if stray_enables:
            faults.append(f"chain {index}: {len(stray_enables)} flops have no scan_en or no clock port, "
                          f"first {stray_enables[0]}")
        if len(domains) != 1:
            described = ", ".join(f"{'inverted ' if key[1] else ''}{key[0]} ({len(value)} flops, first {value[0]})"
                                  for key, value in domains.items())
            faults.append(f"chain {index} mixes clocks: {described}")
            continue
        clock, clock_inverted = next(iter(domains))
        if SYNCHRONIZER_FIRST_STAGE.search(members[-1]):
            faults.append(f"chain {index} ends on the synchronizer's first stage {members[-1]}")
        chains.append({"index": index, "length": len(members), "clock": clock, "falling": clock_inverted,
                       "inverted": inverted, "members": members, "parities": parities, "last": members[-1]})
    unchained = flops - chained
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, among them {sorted(unchained)[0]}")
    if not inputs:
        faults.append("the netlist has no scan_in port")
    return chains, faults


def write_package(chains, path):
    count = len(chains)

    def table(values):
        return "'{" + ", ".join(values) + "}"

    with open(path, "w") as out:
        out.write("package scan_chains;\n")
        out.write(f"  localparam int COUNT = {count};\n")
        out.write(f"  localparam int INDEX [COUNT] = {table(str(chain['index']) for chain in chains)};\n")
        out.write(f"  localparam int LENGTH [COUNT] = {table(str(chain['length']) for chain in chains)};\n")
        out.write(f"  localparam bit INVERTED [COUNT] = {table(str(int(chain['inverted'])) for chain in chains)};\n")
        out.write(f"  localparam string CLOCK [COUNT] = {table(chr(34) + chain['clock'] + chr(34) for chain in chains)};\n")
        out.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes --top TOP -f FILE_LIST")
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    here = os.path.dirname(os.path.abspath(__file__))
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    for path in [options.netlist] + options.liberty:
        if not os.path.isfile(path):
            sys.exit(f"scan: {path} is missing")

    # cell models and chains
    start = time.time()
    cells = liberty.load(options.liberty)
    models = os.path.join(work, "cells.v")
    liberty.write_models(cells, models, FLOP_DELAY_NS)
    design = Netlist(options.netlist, cells)
    chains, faults = trace(design)
    print(f"{'chain':>5}  {'clock':8} {'flops':>6}  last flop")
    for chain in chains:
        print(f"{chain['index']:>5}  {chain['clock']:8} {chain['length']:>6}  {chain['last']}")
    for fault in faults:
        print(f"scan: FAIL {fault}")
    print(f"scan: traced in {time.time() - start:.0f} s")
    if faults:
        sys.exit(1)
    falling = [chain["index"] for chain in chains if chain["falling"]]
    if falling:
        sys.exit(f"scan: chains {falling} shift on the falling edge, which the bench does not drive")

    # shift
    package = os.path.join(work, "scan_chains_pkg.sv")
    write_package(chains, package)
    file_list = os.path.join(work, "scan_shift.f")
    with open(file_list, "w") as out:
        out.write("\n".join([models, os.path.abspath(options.netlist), package,
                             os.path.join(here, "scan_shift_tb.sv")]) + "\n")
    command = shlex.split(options.simulator) + ["--top", "scan_shift_tb", "-f", file_list]
    log_path = os.path.join(work, "scan_shift.log")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                       start_new_session=True)
    except OSError as error:
        sys.exit(f"scan: FAIL the simulator did not start: {error}")
    try:
        returncode = process.wait(timeout=options.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        sys.exit(f"scan: FAIL the simulation ran past {options.timeout} s (log {log_path})")
    log = open(log_path).read()
    for line in log.splitlines():
        if line.startswith("scan"):
            print(line)
    print(f"scan: simulated in {time.time() - start:.0f} s (log {log_path})")
    expected = f"scan shift: {len(chains)} of {len(chains)} chains passed"
    if returncode != 0 or expected not in log:
        sys.exit(f"scan: FAIL the simulation exited {returncode} without '{expected}'")


if __name__ == "__main__":
    main()
