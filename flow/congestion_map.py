#!/usr/bin/env python3
"""Draws the overflow of a global-route congestion report, or the markers of a detailed-route report, as a PNG, one
pixel a bin."""

import argparse
import re
import struct
import zlib

ENTRY = re.compile(r"violation type: (\w+) congestion.*?overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)", re.S)
MARKER = re.compile(r"violation type: ([^\n]+)\n\s*srcs:[^\n]*\n\s*bbox = \(\s*([\d.]+),\s*([\d.]+)\)")


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("png")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--markers", action="store_true", help="count detailed-route markers instead of overflow")
    args = parser.parse_args()

    text = open(args.report).read()
    if args.markers:
        entries = [(kind, "1", x, y) for kind, x, y in MARKER.findall(text)]
        if len(entries) != text.count("violation type:"):
            raise SystemExit(f"{args.report}: {text.count('violation type:')} markers, {len(entries)} parsed")
    else:
        entries = ENTRY.findall(text)
    if not entries:
        raise SystemExit(f"{args.report}: no congestion entries")
    columns = int(args.die[0] / args.bin) + 1
    lines = int(args.die[1] / args.bin) + 1
    overflow = [[0] * columns for _ in range(lines)]
    for _, amount, x, y in entries:
        overflow[min(lines - 1, int(float(y) / args.bin))][min(columns - 1, int(float(x) / args.bin))] += int(amount)
    peak = max(max(line) for line in overflow)

    # White where nothing overflows, then yellow to red with the overflow.
    rows = []
    for line in reversed(overflow):
        row = []
        for value in line:
            if value == 0:
                row += [255, 255, 255]
            else:
                share = value / peak
                row += [255, int(220 * (1 - share)), 0]
        rows.append(row)
    write_png(args.png, columns, lines, rows)
    print(f"congestion map: {len(entries)} entries, peak {peak} a bin, {args.png}")


if __name__ == "__main__":
    main()
