#!/usr/bin/env python3
# Two layout pictures side by side at one scale, for the README
# Usage: picture_pair.py LEFT.png LEFT_WIDTH_UM RIGHT.png RIGHT_WIDTH_UM OUT.png
import sys

import klayout.lay as lay

GAP = 24
BACKGROUND = 0xFFFFFFFF


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: picture_pair.py LEFT.png LEFT_WIDTH_UM RIGHT.png RIGHT_WIDTH_UM OUT.png")
    left = lay.PixelBuffer.read_png(sys.argv[1])
    right = lay.PixelBuffer.read_png(sys.argv[3])
    left_um, right_um = float(sys.argv[2]), float(sys.argv[4])

    # the right picture is resampled to the left one's pixels per um
    scale = (left.width() / left_um) / (right.width() / right_um)
    width = round(right.width() * scale)
    height = round(right.height() * scale)

    out = lay.PixelBuffer(left.width() + GAP + width, max(left.height(), height))
    out.fill(BACKGROUND)
    for y in range(left.height()):
        for x in range(left.width()):
            out.set_pixel(x, y, left.pixel(x, y))
    top = out.height() - height
    for y in range(height):
        source_y = min(right.height() - 1, int(y / scale))
        for x in range(width):
            source_x = min(right.width() - 1, int(x / scale))
            out.set_pixel(left.width() + GAP + x, top + y, right.pixel(source_x, source_y))
    out.write_png(sys.argv[5])
    print(f"{sys.argv[5]}: {out.width()} x {out.height()} pixels, right picture at {scale:.3f}")


if __name__ == "__main__":
    main()
