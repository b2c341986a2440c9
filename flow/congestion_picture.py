# ============================================================================
# congestion_picture.py
# PNG of a layout with its global-route overflow
# ============================================================================

import re
import sys

import klayout.db as db

import picture

BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")


def main(def_file, report_file, png_file, extra_lefs):
    layout = picture.load(def_file, extra_lefs)
    top = layout.top_cell()
    layer = layout.layer(db.LayerInfo(1000, 0, "OVERFLOW"))
    count = 0
    with open(report_file) as report:
        for line in report:
            match = BOX.search(line)
            if match:
                top.shapes(layer).insert(db.DBox(*[float(value) for value in match.groups()]))
                count += 1
    print(f"{count} congested cells drawn")
    styles = picture.STYLES + [("OVERFLOW", 0xff3030, 0xff3030, 0)]
    picture.save(layout, png_file, styles)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
