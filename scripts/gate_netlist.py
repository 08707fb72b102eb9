import os
import pathlib
import re

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                     "platforms", "asap7")))
CELL_MODEL_DIR = PLATFORM / "verilog" / "stdcell"
CELL_MODEL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
PROJECT_MODELS = [
    REPOSITORY / "sim" / "fakeram7_256x256.v",
    REPOSITORY / "sim" / "fakeram_256x64.v",
    REPOSITORY / "sim" / "ICGx2_ASAP7_75t_L.v",
]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


class Unreadable(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = pathlib.Path(path)
        try:
            text = self.path.read_text()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        body = re.search(r"^\s*module\s+slrx\b(.*?)^\s*endmodule", text, re.M | re.S)
        if body is None:
            raise Unreadable(f"{path}: no module slrx")
        self.inputs = {}
        self.outputs = {}
        self.instances = {}
        self.aliases = {}
        self.driver = {}
        statements = body.group(1).split(";")
        header = statements.pop(0)
        if not re.fullmatch(r"\s*\([\s\w\[\],]*\)\s*", header):
            raise Unreadable(f"{path}: unparsed port list of module slrx")
        instance = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.S)
        for statement in statements:
            if not statement.strip():
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                match = re.fullmatch(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*", statement)
                if match is None:
                    raise Unreadable(f"{path}: unparsed port declaration '{statement.strip()[:80]}'")
                width = 1 if match.group(2) is None else abs(int(match.group(2)) - int(match.group(3))) + 1
                (self.inputs if match.group(1) == "input" else self.outputs)[match.group(4)] = width
                continue
            if words[0] == "wire":
                continue
            if words[0] == "assign":
                match = re.fullmatch(r"\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*", statement)
                if match is None:
                    raise Unreadable(f"{path}: unparsed assignment '{statement.strip()[:80]}'")
                self.aliases[self.net(match.group(1))] = self.net(match.group(2))
                continue
            match = instance.fullmatch(statement)
            if match is None:
                raise Unreadable(f"{path}: unparsed statement '{statement.strip()[:80]}'")
            cell, name, connections = match.groups()
            pins = {pin: self.net(net) for pin, net in
                    re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^(){}])*?)\s*\)", connections)}
            for pin, bits in re.findall(r"\.(\w+)\s*\(\s*\{((?:\\\S+\s|[^(){}])*)\}\s*\)", connections):
                nets = [self.net(net) for net in re.findall(r"\\\S+\s|[^\s,]+", bits)]
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
            name = unescape(name)
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (name, pin)
        if not self.instances:
            raise Unreadable(f"{path}: no cell instances")

    @staticmethod
    def net(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        return re.sub(r"\s+", "", text)

    def source(self, net):
        """The net itself, or the one that an assignment gives it."""
        for _ in range(16):
            if net not in self.aliases:
                break
            net = self.aliases[net]
        return net

    def cells_used(self):
        return {cell for cell, _ in self.instances.values()}


# CELL MODELS
def write_cell_models(netlist, folder):
    """Writes the kit's cell models under the threshold suffixes that the netlist
    uses and returns the files to compile with it.

    The kit ships its behavioural models for RVT only. The LVT and SLVT cells
    have the same function, so each model is renamed for the other suffixes.
    The project's own clock gate model replaces the kit's for that cell."""
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    suffixes = sorted({m.group(1) for m in (re.search(r"_ASAP7_75t_(\w+)$", c) for c in netlist.cells_used()) if m})
    own = {path.stem for path in PROJECT_MODELS}
    primitives = {}
    modules = []
    for name in CELL_MODEL_FILES:
        path = CELL_MODEL_DIR / name
        try:
            text = path.read_text()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module\b.*?^endmodule\b", text, re.M | re.S)
    if not modules:
        raise Unreadable(f"{CELL_MODEL_DIR}: no cell model")
    lines = ["// Generated by scripts/gate_netlist.py from the kit's RVT cell models.",
             "`celldefine"] + list(primitives.values())
    for suffix in suffixes:
        for module in modules:
            renamed = module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
            name = re.match(r"module\s+(\w+)", renamed).group(1)
            if name not in own:
                lines.append(renamed)
    lines.append("`endcelldefine")
    target = folder / "cells.v"
    target.write_text("\n\n".join(lines) + "\n")
    return [str(target)] + [str(path) for path in PROJECT_MODELS]
