import argparse
import collections
import re
import sys

from netlist import Netlist

FLOP = re.compile(r"^(SDF|DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")


def clock_source(netlist, net):
    """The clock gate or port that a clock pin's net comes from, through buffers and inverters."""
    seen = set()
    while net not in seen:
        seen.add(net)
        instance, pin = netlist.drivers.get(net, (None, None))
        if instance is None:
            return ("port", pin) if pin else ("undriven", net)
        master = netlist.master(instance)
        if GATE.match(master) and pin == "GCLK":
            # A gate whose enable is tied high gates nothing, so the trace goes on through it.
            enable_driver = netlist.drivers.get(netlist.net(instance, "ENA"), (None, None))[0]
            if enable_driver is None or not netlist.master(enable_driver).startswith("TIEHI"):
                return ("gate", instance)
            net = netlist.net(instance, "CLK")
            continue
        if BUFFER.match(master) and pin == "Y":
            net = netlist.net(instance, "A")
            continue
        return ("cell", f"{instance} ({master})")
    return ("loop", net)


def register_name(flop):
    name = flop.lstrip("\\")
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--required", type=float, default=90.0, help="percent of flops behind a gate")
    parser.add_argument("--planned", type=float, default=97.0)
    parser.add_argument("--clock", default="clk")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.models)
    flops = sorted(name for name, (master, _) in netlist.instances.items() if FLOP.match(master))
    if not flops:
        print("GATED FLOPS FAIL the netlist has no flops")
        return 1

    gated = 0
    ungated = collections.Counter()
    stray = []
    for flop in flops:
        kind, source = clock_source(netlist, netlist.net(flop, "CLK"))
        if kind == "gate":
            gated += 1
        elif kind == "port" and source == arguments.clock:
            ungated[register_name(flop)] += 1
        else:
            stray.append(f"{flop}: clock from {kind} {source}")

    for line in stray[:10]:
        print(f"no clock source: {line}")
    print(f"ungated flops by register ({sum(ungated.values())} in {len(ungated)} registers):")
    for name, count in sorted(ungated.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {count:6d}  {name}")

    share = 100.0 * gated / len(flops)
    figure = f"{gated} of {len(flops)} flops behind a clock gate, {share:.2f}% (required {arguments.required:g}%, planned {arguments.planned:g}%)"
    if stray:
        print(f"GATED FLOPS FAIL {len(stray)} flops clocked from neither a gate nor {arguments.clock}; {figure}")
        return 1
    if share < arguments.required:
        print(f"GATED FLOPS FAIL {figure}")
        return 1
    print(f"GATED FLOPS PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
