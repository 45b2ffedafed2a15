#!/usr/bin/env python3
"""Map of a detailed route's markers on the die, as an SVG (convert it to PNG with ImageMagick).

Generator of runs/pictures/mce_top_eco_round2_markers.png (run record 2026-12-28_top_eco_rounds).
Inputs: the router's DRC report (violation type / srcs / bbox lines, as flow/lib/eco_route.tcl reads it),
and a text file of the die's blocks, one "name master x0 y0 x1 y1" a line (um), written by an openroad
session from the database. Usage: route_marker_map.py REPORT BLOCKS DIE_W DIE_H OUT.svg
"""
import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    report, blocks, die_w, die_h, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
    boxes = []
    for line in open(report):
        match = re.search(r'bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)', line)
        if match:
            boxes.append([float(v) for v in match.groups()])
        elif line.strip() and not line.startswith('violation type:') and 'srcs:' not in line:
            sys.exit(f'unparsed line in {report}: {line.strip()}')
    if not boxes:
        sys.exit(f'no marker in {report}')
    scale = 2.0
    height = die_h * scale
    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{die_w * scale:.0f}" height="{height:.0f}">',
             f'<rect x="0" y="0" width="{die_w * scale:.1f}" height="{height:.1f}" fill="white" stroke="black"/>']
    for line in open(blocks):
        name, master, x0, y0, x1, y1 = line.split()
        x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
        colour = '#9bbcd9' if master == 'mce_port' else '#c8c8c8'
        parts.append(f'<rect x="{x0 * scale:.1f}" y="{height - y1 * scale:.1f}" width="{(x1 - x0) * scale:.1f}" '
                     f'height="{(y1 - y0) * scale:.1f}" fill="{colour}" stroke="#555"/>')
    for x0, y0, x1, y1 in boxes:
        parts.append(f'<circle cx="{(x0 + x1) / 2 * scale:.1f}" cy="{height - (y0 + y1) / 2 * scale:.1f}" r="1.2" '
                     'fill="red" fill-opacity="0.5"/>')
    parts.append(f'<text x="6" y="14" font-size="12" font-family="sans-serif">{len(boxes)} router markers</text>')
    parts.append('</svg>')
    with open(out, 'w') as handle:
        handle.write('\n'.join(parts) + '\n')


if __name__ == '__main__':
    main()
