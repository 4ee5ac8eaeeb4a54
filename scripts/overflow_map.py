"""Overflow map of a global-routed stage.

Reads the global router's congestion report of a stage (one record per gcell over its
capacity: direction, nets, capacity, usage, overflow and the gcell's box) and the stage's
DEF (die, SRAMs and partitions), and writes

  OUT.txt  overflow by region of the top's floorplan: each SRAM pair's channel and the
           SRAMs themselves in the row along the north edge, the logic band below the
           row, the partitions, the gaps between them and the pin strip under them;
  OUT.png  the floorplan's outlines with each overflowed gcell drawn in a colour of its
           overflow (1, 2 to 3, 4 or more), horizontal and vertical side by side.

Usage: overflow_map.py STAGE.def STAGE.congestion.rpt STAGE.log LEF... OUT

The LEFs give the macros' sizes. The overflow of the records must add up to the total of
the stage log's last congestion table. A record that does not parse, a log without that
table, or a sum that differs from it stops the script.
"""
import re
import sys
from collections import Counter, OrderedDict

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^MACRO (\S+)(.*?)^END \1', text, re.S | re.M):
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    macros = []
    section = None
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif line.startswith('DIEAREA'):
            numbers = [float(v) / units for v in re.findall(r'-?\d+', line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith('COMPONENTS'):
            section = 'components'
        elif line.startswith('END COMPONENTS'):
            section = None
        elif section == 'components':
            match = re.search(r'^\s*- (\S+) (\S+) .*?(?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)', line)
            if not match or match.group(2) not in sizes:
                continue
            name, master = match.group(1), match.group(2)
            width, height = sizes[master]
            if match.group(5) in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            macros.append((name, master, (x, y, x + width, y + height)))
    if die is None:
        sys.exit('overflow_map: no DIEAREA in %s' % path)
    return die, macros


def read_report(path):
    text = open(path).read()
    records = text.split('violation type: ')[1:]
    gcells = []
    for record in records:
        match = re.match(r'(Horizontal|Vertical) congestion\n\s*srcs: .*?\n\s*comment: capacity:(\d+) '
                         r'usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - '
                         r'\(([\d.]+), ([\d.]+)\) on Layer .*?$', record.strip(), re.S)
        if not match:
            sys.exit('overflow_map: unparsed record in %s: %s' % (path, record[:120]))
        direction = match.group(1)
        overflow = int(match.group(4))
        box = tuple(float(match.group(i)) for i in range(5, 9))
        gcells.append((direction, overflow, box))
    return gcells


class Floorplan:
    """Regions of the top: SRAM channels and SRAMs in the row, band, partitions, gaps, strip."""

    def __init__(self, die, macros):
        self.die = die
        srams = sorted([box for _, master, box in macros if master.startswith('fakeram')])
        parts = sorted([box for _, master, box in macros if not master.startswith('fakeram')])
        if not srams or not parts:
            sys.exit('overflow_map: the DEF holds no SRAM or no partition')
        self.srams = srams
        self.parts = parts
        self.row_bottom = min(box[1] for box in srams)
        self.part_top = max(box[3] for box in parts)
        self.part_bottom = min(box[1] for box in parts)
        # channels: the spaces between neighbouring SRAMs wider than 2 um
        self.channels = []
        for left, right in zip(srams, srams[1:]):
            if right[0] - left[2] > 2.0:
                self.channels.append((left[2], right[0]))

    def region(self, x, y):
        if y >= self.row_bottom:
            for index, (x0, x1) in enumerate(self.channels):
                if x0 <= x < x1:
                    return 'SRAM row, channel %d (x %.0f-%.0f)' % (index, x0, x1)
            for index, (x0, x1) in enumerate(self.channels):
                if x0 - 3.0 <= x < x1 + 3.0:
                    return 'SRAM row, pin edges of channel %d (3 um)' % index
            for x0, _, x1, _ in self.srams:
                if x0 <= x < x1:
                    return 'SRAM row, over the SRAMs'
            return 'SRAM row, ends and pair gaps'
        if y >= self.part_top:
            return 'band between partitions and SRAM row, x %03d-%03d' % (int(x // 50) * 50, int(x // 50) * 50 + 50)
        if y < self.part_bottom:
            return 'pin strip under the partitions'
        for index, (x0, _, x1, _) in enumerate(self.parts):
            if x0 <= x < x1:
                return 'over partition %d' % index
        return 'gaps between partitions'


def draw(die, macros, gcells, out_png):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('overflow')
    panel_gap = 20.0
    width = die[2] - die[0]
    layers = OrderedDict()

    def layer(name, number):
        if name not in layers:
            layers[name] = layout.layer(number, 0, name)
        return layers[name]

    def rect(index, x0, y0, x1, y1, dx):
        top.shapes(index).insert(db.DBox(x0 + dx, y0, x1 + dx, y1))

    for panel, direction in enumerate(('Horizontal', 'Vertical')):
        dx = panel * (width + panel_gap)
        rect(layer('die', 1), die[0], die[1], die[2], die[3], dx)
        for _, master, box in macros:
            rect(layer('sram' if master.startswith('fakeram') else 'partition', 2 if master.startswith('fakeram') else 3),
                 *box, dx)
        for gdirection, overflow, box in gcells:
            if gdirection != direction:
                continue
            bucket = 'overflow 1' if overflow == 1 else 'overflow 2-3' if overflow <= 3 else 'overflow 4+'
            number = {'overflow 1': 10, 'overflow 2-3': 11, 'overflow 4+': 12}[bucket]
            # each gcell is drawn at least 1.5 um wide so that single ones show
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            half = max(0.75, (box[2] - box[0]) / 2)
            rect(layer(bucket, number), cx - half, cy - half, cx + half, cy + half, dx)

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    index = view.show_layout(layout, False)
    style = {'die': ('#000000', False), 'sram': ('#2060c0', False), 'partition': ('#208040', False),
             'overflow 1': ('#f0a000', True), 'overflow 2-3': ('#e04000', True), 'overflow 4+': ('#a00000', True)}
    for name, layer_index in layers.items():
        colour, filled = style[name]
        props = lay.LayerProperties()
        props.source_layer_index = layer_index
        props.source_cellview = index
        props.frame_color = int(colour[1:], 16)
        # outlines are filled with the background so that only their frames show
        props.fill_color = int(colour[1:], 16) if filled else 0xffffff
        props.dither_pattern = 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 5, die[1] - 5, die[2] + width + panel_gap + 5, die[3] + 5))
    view.save_image(out_png, 1800, int(1800 * (die[3] + 10) / (2 * width + panel_gap + 10)))


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_path, report_path, log_path = sys.argv[1:4]
    lefs, out = sys.argv[4:-1], sys.argv[-1]
    die, macros = read_def(def_path, lef_sizes(lefs))
    gcells = read_report(report_path)
    totals = re.findall(r'^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$',
                        open(log_path).read(), re.M)
    if not totals:
        sys.exit('overflow_map: no congestion table in %s' % log_path)
    if sum(overflow for _, overflow, _ in gcells) != int(totals[-1]):
        sys.exit('overflow_map: the report adds up to %d, the log says %s'
                 % (sum(overflow for _, overflow, _ in gcells), totals[-1]))
    floorplan = Floorplan(die, macros)
    by_region = Counter()
    by_direction = Counter()
    for direction, overflow, box in gcells:
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        by_region[(floorplan.region(x, y), direction[0])] += overflow
        by_direction[direction] += overflow
    with open(out + '.txt', 'w') as table:
        table.write('# overflow by region, from %s and %s (written by scripts/overflow_map.py)\n'
                    % (report_path, def_path))
        table.write('%-58s %6s %6s\n' % ('region', 'H', 'V'))
        for region in sorted({region for region, _ in by_region}):
            table.write('%-58s %6d %6d\n' % (region, by_region[(region, 'H')], by_region[(region, 'V')]))
        table.write('%-58s %6d %6d\n' % ('total (%d gcells)' % len(gcells), by_direction['Horizontal'],
                                          by_direction['Vertical']))
    draw(die, macros, gcells, out + '.png')
    print(open(out + '.txt').read(), end='')


if __name__ == '__main__':
    main()
