#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_list.py  Spare modules as a comment block for the netlist
# ---------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_cells import CONFIG, Spares, def_components, lef_sizes, read_used_spares, spare_modules  # noqa: E402

RULE = "// " + "-" * 75


def content(module, mix):
    """Cell counts of a module, logic and flops in the settings' order, then tie cells."""
    found = {}
    for kind in ("logic", "flop", "tie"):
        for (base, _flavour), count in module.counts(kind).items():
            found[base] = found.get(base, 0) + count
    order = [base for base, _ in mix] + sorted(base for base in found if base not in dict(mix))
    return ", ".join(f"{base} {found[base]}" for base in order if base in found)


def main():
    parser = argparse.ArgumentParser(description="Write the spare modules of a DEF as Verilog comment lines.")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    parser.add_argument("--config", default=CONFIG, help="layout settings that name the spare prefix and mix")
    parser.add_argument("--used-spares", help="spares that a fix put to use (instance, master, role)")
    parser.add_argument("--out", required=True, help="file for the comment block")
    arguments = parser.parse_args()

    spares = Spares(arguments.config, mix=True)
    components = def_components(arguments.def_file)
    modules = spare_modules(components, spares, lef_sizes(arguments.lef))
    if not modules:
        sys.exit(f"error: {arguments.def_file} holds no instance named {spares.prefix}*")

    # Every used spare must be a spare of the DEF at its listed master
    used, faults = read_used_spares(arguments.used_spares) if arguments.used_spares else ({}, [])
    masters = {component.name: component.master for component in components}
    for name, (master, _role) in used.items():
        if not spares.is_spare(name):
            faults.append(f"used spare {name} is not a spare cell")
        elif name not in masters:
            faults.append(f"used spare {name} is not in {arguments.def_file}")
        elif masters[name] != master:
            faults.append(f"used spare {name} listed as {master}, placed as {masters[name]}")
    if faults:
        sys.exit("\n".join(f"error: {fault}" for fault in faults))

    cells = sum(len(module.cells) for module in modules)
    area = sum(module.area for module in modules)
    lines = [RULE, f"// Spare modules of the layout in {os.path.basename(arguments.def_file)}", RULE,
             f"// {len(modules)} modules hold {cells} spare cells of {area:.1f} um2, named "
             f"{spares.prefix}<module>_<cell>_<n>.",
             "// Each box holds the module's cells in die coordinates (um), and the logic, flops",
             "// and ties columns give the threshold voltage of those cells."]
    if used:
        lines += [f"// {len(used)} of the cells are in use by a metal-only fix, each listed under its",
                  "// module with its role. Their inputs left the tie cells, and a used flop keeps",
                  "// SE and SI tied low, so it is on no scan chain."]
    lines += ["//",
              f"// {'module':<12s} {'x from':>8s} {'y from':>8s} {'x to':>8s} {'y to':>8s}  "
              f"{'logic':<5s} {'flops':<5s} {'ties':<5s} cells"]
    for module in modules:
        x1, y1, x2, y2 = module.box
        flavours = ["/".join(module.flavours(kind)) or "none" for kind in ("logic", "flop", "tie")]
        lines.append(f"// {module.name:<12s} {x1:8.3f} {y1:8.3f} {x2:8.3f} {y2:8.3f}  "
                     f"{flavours[0]:<5s} {flavours[1]:<5s} {flavours[2]:<5s} {content(module, spares.mix)}")
        differences = module.differences(spares.mix)
        if differences:
            lines.append(f"//   {module.name} departs from the spare settings: {', '.join(differences)}")
        for cell, _size in sorted(module.cells):
            if cell.name in used:
                lines.append(f"//   used {cell.name:<24s} {used[cell.name][1]}")
    lines += [RULE, ""]

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))
    print(f"spare modules  {len(modules)}  cells {cells}  area {area:.1f} um2  "
          f"{f'used {len(used)}  ' if used else ''}{arguments.out}")


if __name__ == "__main__":
    main()
