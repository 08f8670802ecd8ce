import re

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(([^()]*)\)")
RANGE = re.compile(r"\[(\d+):(\d+)\]")


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bit names of a port or wire, high to low, or the name itself for a scalar."""
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            parts = [part for part in expression.strip("{}").split(",")]
            return [bit for part in parts for bit in self.expand(part)]
        return self.bits(clean(expression))


def read(path):
    """Modules of a flat gate-level netlist as written by the router."""
    text = COMMENTS.sub("", open(path).read())
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "endmodule" or statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
            if not statement:
                continue
            head = statement.split(None, 1)[0]
        if head == "module":
            name = statement.split(None, 2)[1].split("(")[0]
            module = Module(clean(name))
            modules[module.name] = module
        elif head in ("input", "output", "inout", "wire"):
            body = statement[len(head):]
            width = RANGE.search(body)
            if width:
                body = body[width.end():]
            for name in body.split(","):
                name = clean(name)
                if width:
                    module.widths[name] = (int(width.group(1)), int(width.group(2)))
                if head != "wire":
                    module.ports[name] = head
        elif head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            module.assigns.append((module.expand(left), module.expand(right)))
        elif module is not None:
            match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\(", statement)
            if not match:
                continue
            cell, name = match.group(1), clean(match.group(2))
            body = statement[match.end() - 1:]
            module.instances[name] = (cell, {pin: expression for pin, expression in CONNECTION.findall(body)})
    return modules
