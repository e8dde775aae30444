#!/usr/bin/env python3
"""Count the logic cells in the fan-in cones of the registers whose names match a pattern"""

import argparse
import re
import sys

from eco_patch import read_liberty, read_verilog


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="regular expression on instance names")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    cells = read_liberty(arguments.liberty)
    pattern = re.compile(arguments.registers)
    for path in arguments.netlists:
        netlist = read_verilog(path, cells, assigns=True)
        driver = {}
        for name, pins in netlist.instances.items():
            for pin, net in pins.items():
                if pin in cells[netlist.masters[name]].outputs:
                    driver[net] = name
        roots = [name for name in netlist.instances
                 if cells[netlist.masters[name]].sequential and pattern.search(name)]
        if not roots:
            sys.exit(f"cone size: FAIL, no register of {path} matches {arguments.registers}")
        def cone(starts):
            seen = set()
            nets = set()
            stack = list(starts)
            while stack:
                net = stack.pop()
                while net in netlist.assigns and net not in driver:
                    net = netlist.assigns[net]
                if net in nets:
                    continue
                nets.add(net)
                name = driver.get(net)
                if name is None or name in seen or cells[netlist.masters[name]].sequential:
                    continue
                seen.add(name)
                cell = cells[netlist.masters[name]]
                stack.extend(net for pin, net in netlist.instances[name].items() if pin in cell.inputs)
            return seen

        def inputs(root):
            cell = cells[netlist.masters[root]]
            return [net for pin, net in netlist.instances[root].items() if pin in cell.inputs]

        # Count the cells of all cones together, and each register's cone on its own
        together = cone(net for root in roots for net in inputs(root))
        apart = sum(len(cone(inputs(root))) for root in roots)
        print(f"cone size: {path}: {len(roots)} registers, {len(together)} logic cells in their cones, "
              f"{apart} counted register by register")

if __name__ == "__main__":
    main()
