#!/usr/bin/env python3
# Repair buffers over a top layout
import re
import sys
from PIL import Image, ImageDraw

# Read the die and the placed cells of a DEF
def_path, image_path, label = sys.argv[1], sys.argv[2], sys.argv[3]
scale = 2.0
die = None
cells = []
with open(def_path) as f:
    section = False
    for line in f:
        if line.startswith('DIEAREA'):
            numbers = list(map(int, re.findall(r'-?\d+', line)))
            die = (numbers[2] / 1000, numbers[3] / 1000)
        if line.startswith('COMPONENTS'):
            section = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if section:
            m = re.match(r'\s+- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)', line)
            if m:
                cells.append((m.group(1), m.group(2), int(m.group(3)) / 1000, int(m.group(4)) / 1000))

# Draw the engines, the other cells in grey and the slew and wire buffers in red
width, height = int(die[0] * scale), int(die[1] * scale)
title = 18
image = Image.new('RGB', (width, height + title), 'white')
draw = ImageDraw.Draw(image)


def box(x0, y0, x1, y1, **style):
    draw.rectangle([x0 * scale, title + height - y1 * scale, x1 * scale, title + height - y0 * scale], **style)


for name, master, x, y in cells:
    if master == 'gorai_engine':
        box(x, y, x + 101.736, y + 101.79, fill=(205, 215, 230), outline=(90, 100, 130))
        draw.text((x * scale + 6, title + height - (y + 101.79) * scale + 6), name, fill=(60, 60, 90))
plain = [c for c in cells if not re.match(r'(FILLER|DECAP|TAPCELL|gorai_engine)', c[1])]
slew = [c for c in plain if re.match(r'(load_slew|max_length)\d+$', c[0])]
for name, master, x, y in plain:
    box(x, y, x + 0.5, y + 0.27, fill=(185, 185, 185))
for name, master, x, y in slew:
    box(x, y, x + 0.5, y + 0.27, fill=(220, 20, 20))
draw.text((8, 3), f'{label}: {len(slew)} slew and wire buffers (red) among {len(plain)} cells without fill and taps (grey)', fill=(0, 0, 0))
image.quantize(colors=16).save(image_path, optimize=True)
print(f'{image_path}: {len(slew)} slew buffers, {len(plain)} cells')
