# Cell models for zero-delay netlist simulation

import glob
import os
import re

from netlist import NetlistError

SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$")
KIT_MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)$")

# The kit's sequential cells are built on UDP tables, which Verilator cannot read,
# so flops, latches and clock gates get behavioural bodies of their own.
SEQUENTIAL = [
    (re.compile(r"^SDFHx\d$"), "always @(posedge CLK) QN <= ~(SE ? SI : D);", ["QN"]),
    (re.compile(r"^SDFLx\d$"), "always @(negedge CLK) QN <= ~(SE ? SI : D);", ["QN"]),
    (re.compile(r"^DFFHQNx\d$"), "always @(posedge CLK) QN <= ~D;", ["QN"]),
    (re.compile(r"^DFFLQNx\d$"), "always @(negedge CLK) QN <= ~D;", ["QN"]),
    (re.compile(r"^DFFHQx\d$"), "always @(posedge CLK) Q <= D;", ["Q"]),
    (re.compile(r"^DFFLQx\d$"), "always @(negedge CLK) Q <= D;", ["Q"]),
    (re.compile(r"^DLLx\d$"), "always_latch if (!CLK) Q = D;", ["Q"]),
    (re.compile(r"^DHLx\d$"), "always_latch if (CLK) Q = D;", ["Q"]),
    (re.compile(r"^ICGx\w+$"),
     "reg enable;\n  always_latch if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;", []),
]


def kit_cells(kit):
    cells = {}
    for path in sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v"))):
        with open(path) as handle:
            text = handle.read()
        for match in KIT_MODULE.finditer(text):
            base, ports, body = match.groups()
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for name in names.split(","):
                    directions[name.strip()] = direction
            cells[base] = {
                "ports": [port.strip() for port in ports.split(",")],
                "directions": directions,
                "body": body,
            }
    if not cells:
        raise NetlistError(f"no cell models found in {kit}")
    return cells


def cell_model(name, base, kit):
    if PHYSICAL.match(base):
        return f"module {name};\nendmodule\n", {}
    if base not in kit:
        raise NetlistError(f"no model for cell {name}")
    entry = kit[base]
    header = f"module {name} ({', '.join(entry['ports'])});\n"
    for pattern, body, registers in SEQUENTIAL:
        if pattern.match(base):
            lines = [header]
            for port in entry["ports"]:
                kind = entry["directions"][port]
                storage = " reg" if port in registers else ""
                lines.append(f"  {kind}{storage} {port};\n")
            lines.append(f"  {body}\nendmodule\n")
            return "".join(lines), entry["directions"]
    body = SPECIFY.sub("", entry["body"])
    if "altos_" in body or "specify" in body:
        raise NetlistError(f"cell {name} needs a sequential model")
    return f"{header}{body}endmodule\n", entry["directions"]


def write_models(used, kit_folder, path):
    """Write models of the used standard cells and return their pin directions."""
    kit = kit_cells(kit_folder)
    directions = {}
    parts = ["`timescale 1ns/1ps\n"]
    for name in sorted(used):
        match = SUFFIX.match(name)
        if not match:
            continue
        text, pins = cell_model(name, match.group(1), kit)
        parts.append(text)
        directions[name] = pins
    with open(path, "w") as handle:
        handle.write("\n".join(parts))
    return directions
