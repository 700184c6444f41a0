#!/usr/bin/env python3
# ============================================================================
# cell_models.py  LVT and SLVT cell names over the kit's RVT models
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
PHYSICAL = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")


def default_platform():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.environ.get("PLATFORM_DIR", os.path.join(flow_home, "platforms", "asap7"))


def kit_files(platform):
    folder = Path(platform) / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        sys.exit(f"cell_models: no RVT models in {folder}")
    return files


def kit_cells(platform):
    """Each RVT cell as (base name, port order, direction of each port)."""
    cells = []
    for path in kit_files(platform):
        for cell, ports, body in MODULE.findall(path.read_text()):
            directions = {}
            for kind, names in DECLARATION.findall(body):
                for name in names.split(","):
                    directions[name.strip()] = kind
            ports = [port.strip() for port in ports.split(",") if port.strip()]
            cells.append((cell, ports, directions))
    return cells


def wrapper(cell, vt, ports, directions):
    lines = [f"module {cell}_ASAP7_75t_{vt} ({', '.join(ports)});"]
    for port in ports:
        lines.append(f"  {directions[port]} {port};")
    connections = ", ".join(f".{port}({port})" for port in ports)
    lines.append(f"  {cell}_ASAP7_75t_R base ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(platform, out, file_list=None):
    cells = kit_cells(platform)
    blocks = []
    for cell, ports, directions in cells:
        for vt in ("L", "SL"):
            blocks.append(wrapper(cell, vt, ports, directions))

    # Physical cells have no function and no model among the kit files
    for cell in PHYSICAL:
        for vt in ("L", "SL", "R"):
            blocks.append(f"module {cell}_ASAP7_75t_{vt};\nendmodule")

    out = Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n\n".join(blocks) + "\n")
    if file_list:
        files = [str(path) for path in kit_files(platform)] + [str(out.resolve())]
        Path(file_list).write_text("".join(f"{name}\n" for name in files))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Write LVT and SLVT wrappers over the RVT cell models.")
    parser.add_argument("--platform", default=default_platform())
    parser.add_argument("--out", required=True, help="Verilog file of wrappers")
    parser.add_argument("--list", help="file list for the simulator: kit models, then the wrappers")
    args = parser.parse_args()
    cells = write_models(args.platform, args.out, args.list)
    print(f"cell_models: {len(cells)} cells wrapped as L and SL")


if __name__ == "__main__":
    main()
