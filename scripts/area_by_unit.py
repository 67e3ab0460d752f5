#!/usr/bin/env python3
"""Standard-cell area by unit from the hierarchical synthesis of scripts/area_by_unit.tcl."""
import argparse
import json
import re
import sys
from collections import defaultdict


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*area\s*:\s*([0-9.eE+-]+)', line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def instance_path(module_name):
    # Module names carry the instance path after the '$' (ssm_lane$ssm.u_lane0).
    name = module_name.lstrip('\\')
    if '$' in name:
        kind, path = name.split('$', 1)
        return kind, path
    return name, name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('stat')
    parser.add_argument('liberty')
    parser.add_argument('--twins', required=True, help='flop=twin,... as in flow/settings.tcl')
    parser.add_argument('--depth', type=int, default=3)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    twins = dict(pair.split('=') for pair in args.twins.split(','))
    modules = json.load(open(args.stat))['modules']

    # OWN CELLS OF EACH MODULE
    own = {}
    for name, module in modules.items():
        kind, path = instance_path(name)
        flops = flop_area = logic = logic_area = gates = gate_area = 0
        for cell, count in module['num_cells_by_type'].items():
            if cell.startswith('\\') or cell.startswith('$') or not cell.startswith('sg13g2_') and not cell.startswith('RM_'):
                continue
            if cell.startswith('RM_IHPSG13'):
                continue
            if cell not in areas:
                sys.exit(f'no area for {cell} in {args.liberty}')
            if cell in twins:
                flops += count
                flop_area += count * areas[twins[cell]]
            elif cell.startswith('sg13g2_slgcp') or cell.startswith('sg13g2_dl'):
                gates += count
                gate_area += count * areas[cell]
            else:
                logic += count
                logic_area += count * areas[cell]
        own[path] = dict(kind=kind, flops=flops, flop_area=flop_area, logic=logic,
                         logic_area=logic_area, gates=gates, gate_area=gate_area)

    # ROLL-UP BY INSTANCE PATH
    fields = ('flops', 'flop_area', 'logic', 'logic_area', 'gates', 'gate_area')
    total = defaultdict(lambda: dict.fromkeys(fields, 0))
    for path, figures in own.items():
        parts = re.split(r'\.(?![^\[]*\])', path)
        for depth in range(1, len(parts) + 1):
            key = '.'.join(parts[:depth])
            for field in fields:
                total[key][field] += figures[field]
    top = total['ssm']
    top_area = top['flop_area'] + top['logic_area'] + top['gate_area']

    # ROLL-UP BY MODULE KIND
    kinds = defaultdict(lambda: dict.fromkeys(fields + ('instances',), 0))
    for path, figures in own.items():
        kind = figures['kind']
        if kind == 'ssm_table_port':
            kind += '(64)' if 'crv' in path else '(32)'
        kinds[kind]['instances'] += 1
        for field in fields:
            kinds[kind][field] += figures[field]

    def row(label, figures):
        area = figures['flop_area'] + figures['logic_area'] + figures['gate_area']
        return (f"{label:<44} {figures['flops']:>6} {figures['flop_area']:>10.0f} "
                f"{figures['logic']:>7} {figures['logic_area']:>10.0f} {area:>10.0f} "
                f"{100.0 * area / top_area:>6.2f}")

    header = (f"{'':<44} {'flops':>6} {'flop_um2':>10} {'logic':>7} {'logic_um2':>10} "
              f"{'total_um2':>10} {'share':>6}")
    with open(args.out, 'w') as report:
        report.write('Standard-cell area at the start, flops counted as their scan twins\n')
        report.write('(hierarchical mapping; clock gates are in the total, not in logic;\n')
        report.write('tie cells come later, from the floorplan stage)\n\n')
        report.write('BY INSTANCE, OWN CELLS OF A PARENT INCLUDED\n' + header + '\n')
        for key in sorted(total, key=lambda k: (k.count('.'), k)):
            figures = total[key]
            if key.count('.') < args.depth and figures['flops'] + figures['logic'] > 0:
                report.write(row(key, figures) + '\n')
        report.write('\nBY MODULE KIND, OWN CELLS ONLY, LARGEST FIRST\n' + header.replace('     ', ' inst', 1) + '\n')
        ranked = sorted(kinds.items(), key=lambda item: -(item[1]['flop_area'] + item[1]['logic_area'] + item[1]['gate_area']))
        for kind, figures in ranked:
            report.write(row(f"{kind} x{figures['instances']}", figures) + '\n')
    print(open(args.out).read())


if __name__ == '__main__':
    main()
