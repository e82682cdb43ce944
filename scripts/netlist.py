import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*$")
MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
MODEL_OUTPUT = re.compile(r"\boutput\b(?:\s+reg)?(?:\s*\[[^\]]*\])?\s+([\w\s,]+?);")
MODEL_ANSI_OUTPUT = re.compile(r"\boutput\b(?:\s+reg)?(?:\s*\[[^\]]*\])?\s+(\w+)")


def output_pins(model_files):
    """Output pin names of each cell, read from its simulation model."""
    outputs = {}
    for path in model_files:
        with open(path) as file:
            text = file.read()
        for name, header, body in MODEL_MODULE.findall(text):
            pins = set(MODEL_ANSI_OUTPUT.findall(header))
            for group in MODEL_OUTPUT.findall(body):
                pins.update(pin.strip() for pin in group.split(",") if pin.strip())
            outputs[name] = pins
    return outputs


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [bit.strip() for bit in expression[1:-1].split(",") if bit.strip()]
    return [expression]


class Netlist:
    """Flat structural netlist as OpenROAD writes it: one module, cells and ports only."""

    def __init__(self, path, model_files):
        self.outputs = output_pins(model_files)
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        with open(path) as file:
            text = file.read()
        self.module = re.match(r"\s*module\s+(\S+)", text).group(1)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("wire"):
                continue
            port = PORT.match(statement)
            if port:
                direction, high, low, name = port.groups()
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ValueError(f"unread netlist statement: {statement[:120]}")
            master, name, connections = instance.groups()
            # The kit models only the RVT flavour, whose pins the other flavours share.
            model = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
            if model not in self.outputs:
                raise ValueError(f"no simulation model gives the pins of {master}")
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                bits = split_bits(expression)
                for index, net in enumerate(bits):
                    if not net:
                        continue
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    pins[pin_name] = net
                    if pin in self.outputs[model]:
                        self.drivers[net] = (name, pin_name)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_name))
            self.instances[name] = (master, pins)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)
            else:
                self.loads.setdefault(port, []).append((None, port))

    def master(self, instance):
        return self.instances[instance][0]

    def net(self, instance, pin):
        return self.instances[instance][1].get(pin)
