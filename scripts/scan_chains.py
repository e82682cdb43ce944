import argparse
import re
import sys

from netlist import Netlist

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


def next_stage(netlist, net):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters, with their parity."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                if pin.startswith("scan_out["):
                    found.append((None, pin, parity))
                continue
            master = netlist.master(instance)
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((instance, pin, parity))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                pending.append((netlist.net(instance, "Y"), parity ^ bool(INVERTER.match(master))))
    return found


def trace(netlist, chain):
    flops = []
    parity = 0
    net = f"scan_in[{chain}]"
    while True:
        stages = next_stage(netlist, net)
        if len(stages) != 1:
            names = ", ".join(instance or pin for instance, pin, _ in stages) or "nothing"
            raise ValueError(f"chain {chain} forks or ends after {len(flops)} flops at net {net}: {names}")
        instance, pin, link_parity = stages[0]
        parity ^= link_parity
        if instance is None:
            if pin != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends at {pin}")
            return flops, parity
        if instance in flops:
            raise ValueError(f"chain {chain} loops at {instance}")
        flops.append(instance)
        parity ^= 1
        net = netlist.net(instance, "QN")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--list", required=True, help="chain order, one flop a line")
    parser.add_argument("--plusargs", required=True, help="chain lengths and parities for the scan bench")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.models)
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    chained = set()
    plusargs = []
    with open(arguments.list, "w") as listing:
        for chain in range(arguments.chains):
            try:
                flops, parity = trace(netlist, chain)
            except ValueError as error:
                print(f"SCAN CHAINS FAIL {error}")
                return 1
            chained.update(flops)
            plusargs += [f"+chain_length_{chain}={len(flops)}", f"+chain_invert_{chain}={parity}"]
            print(f"chain {chain}: {len(flops)} flops, {'inverting' if parity else 'not inverting'}")
            for position, flop in enumerate(flops):
                listing.write(f"{chain} {position} {flop}\n")
    with open(arguments.plusargs, "w") as file:
        file.write("\n".join(plusargs) + "\n")

    missing = sorted(scan_flops - chained)
    if missing:
        print(f"SCAN CHAINS FAIL {len(missing)} scan flops on no chain, first {missing[0]}")
        return 1
    print(f"scan chains: {len(chained)} scan flops on {arguments.chains} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
