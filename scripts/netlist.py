import glob
import gzip
import os
import re

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
CELL_NAME = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class CheckError(Exception):
    pass


# LIBERTY
# Per cell: kind (flop, latch, gate, buffer, inverter, logic), pin directions and the clock pin
def read_liberty(wanted, corner="SS"):
    cells = {}
    files = glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_*VT_{corner}_nldm_2*.lib*")
    if not files:
        raise CheckError(f"no Liberty files for {corner} in {PLATFORM}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            parse_cells(handle.read(), cells, wanted)
    return cells


def parse_cells(text, cells, wanted):
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        body = block(text, match.end() - 1)
        cell = {"kind": "logic", "pins": {}, "clock": None}
        if "clock_gating_integrated_cell" in body:
            cell["kind"] = "gate"
        elif re.search(r"\bff\s*\(", body):
            cell["kind"] = "flop"
        elif re.search(r"\blatch\s*\(", body):
            cell["kind"] = "latch"
        functions = []
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = block(body, pin.end() - 1)
            head = re.sub(r"\{[^{}]*\}", "", pin_body)
            direction = re.search(r"direction\s*:\s*(\w+)", head)
            cell["pins"][pin.group(1)] = direction.group(1) if direction else "input"
            if re.search(r"\bclock\s*:\s*true", head):
                cell["clock"] = pin.group(1)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
            if function:
                functions.append(function.group(1).replace(" ", ""))
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        if cell["kind"] == "logic" and len(inputs) == 1 and len(functions) == 1:
            if functions[0] == inputs[0]:
                cell["kind"] = "buffer"
            elif functions[0] in (f"!{inputs[0]}", f"(!{inputs[0]})"):
                cell["kind"] = "inverter"
        cells[name] = cell


BRACE = re.compile(r"[{}]")


def block(text, start):
    depth = 0
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[start + 1:brace.start()]
    raise CheckError("unbalanced braces in Liberty")


# NETLIST
# Flat structural Verilog as the flow writes it: {instance: (master, {pin: net})}
def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    start = re.search(r"\bmodule\s+\S+\s*\(.*?\);", text, re.S)
    end = text.rfind("endmodule")
    if not start or end < 0:
        raise CheckError(f"no module in {path}")
    instances = {}
    aliases = {}
    for statement in text[start.end():end].split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            aliases[assign.group(1)] = assign.group(2)
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise CheckError(f"unparsed netlist statement: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", instance.group(3)):
            pins[pin] = net.strip()
        instances[instance.group(2)] = (instance.group(1), pins)
    if not instances:
        raise CheckError(f"no instances in {path}")
    return instances, aliases
