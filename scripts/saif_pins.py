import argparse
import re
import sys

from netlist import Netlist

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def saif_nets(path, scope):
    """Toggle counts and high times of the nets directly in one instance path of a simulator's SAIF."""
    with open(path) as file:
        tokens = TOKEN.findall(file.read())
    nets = {}
    path_stack = []
    depth = 0
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            if keyword == "INSTANCE":
                path_stack.append((tokens[index + 2], depth))
                index += 3
                depth += 1
                continue
            if keyword == "NET" and [name for name, _ in path_stack] == scope:
                index += 2
                depth += 1
                while tokens[index] == "(":
                    name = tokens[index + 1]
                    index += 2
                    values = {}
                    while tokens[index] == "(":
                        values[tokens[index + 1]] = int(tokens[index + 2])
                        index += 4
                    nets[name] = values
                    index += 1
                continue
            depth += 1
            index += 1
            continue
        if token == ")":
            depth -= 1
            if path_stack and path_stack[-1][1] == depth:
                path_stack.pop()
        index += 1
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("saif")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design in the simulator's SAIF")
    parser.add_argument("--window-ps", type=int, required=True)
    parser.add_argument("--period-ps", type=int, required=True, help="clock period, for pins set by command")
    parser.add_argument("--output", required=True)
    parser.add_argument("--commands", required=True, help="Tcl for the pins that the SAIF cannot carry")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.models)
    simulated = saif_nets(arguments.saif, arguments.scope.split("."))
    if not simulated:
        print(f"SAIF PINS FAIL no nets under {arguments.scope} in {arguments.saif}")
        return 1
    activity = {name.replace("\\", ""): values for name, values in simulated.items()}

    # The simulator counts high time from zero and one change where tracing starts, so the window's
    # own length is the duration, and the change at its start is left in (one toggle a net at most).
    window = arguments.window_ps
    missing = set()
    pins = 0

    def entry(name, values):
        high = min(values.get("T1", 0), window)
        return f"({name} (T0 {window - high}) (T1 {high}) (TC {values.get('TC', 0)}))"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {window})", f" (INSTANCE {netlist.module}", "  (NET"]
    for port in sorted(netlist.ports):
        values = activity.get(port)
        if values is None:
            missing.add(port)
            continue
        lines.append("   " + entry(re.sub(r"([\[\]])", r"\\\1", port), values))
    lines.append("  )")
    commands = []
    for instance, (master, connections) in netlist.instances.items():
        name = instance.lstrip("\\")
        entries = []
        for pin, net in connections.items():
            values = activity.get(net.lstrip("\\"))
            if values is None:
                missing.add(net)
                continue
            pins += 1
            # OpenSTA's SAIF reader takes no '/' in a name, escaped or not, so such instances are set
            # by command, where OpenROAD finds the flat name unescaped.
            if "/" in name:
                high = min(values.get("T1", 0), window)
                rate = values.get("TC", 0) * arguments.period_ps / window
                commands.append(f"set_power_activity -pins [get_pins {{{name}/{pin}}}] -clock clk "
                                f"-activity {rate:.6g} -duty {high / window:.6g}")
                continue
            entries.append("    " + entry(re.sub(r"([\[\]])", r"\\\1", pin), values))
        if entries:
            lines += [f"  (INSTANCE {name}", "   (NET"] + entries + ["   )", "  )"]
    lines += [" )", ")"]
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    with open(arguments.commands, "w") as file:
        file.write("".join(command + "\n" for command in commands))

    print(f"saif pins: {pins} cell pins from {len(simulated)} simulated nets ({len(commands)} set by command), "
          f"{len(missing)} nets not simulated")
    for net in sorted(missing)[:10]:
        print(f"  not simulated: {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
