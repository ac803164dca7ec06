#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vfb_model as model

SWEEPS = 4

CONFIG_SETS = {
    "a": model.Config(
        east=(0, 640, -640, 2047, -2048, 300, -75, 1000),
        north=(0, -320, 960, -2048, 2047, -1200, 64, 1),
        gain=0x60,
    ),
    "b": model.Config(
        east=(5, -1500, 1500, 20, -20, 700, -700, 2047),
        north=(-5, 900, 100, -2000, 2000, 0, -900, -2048),
        gain=0xe1,
    ),
    "c": model.Config(
        east=(-1376, 1520, 2047, 288, 384, -1536, -1264, -2048),
        north=(1216, 1536, 1280, 1664, 2047, 1984, 1968, 1536),
        gain=0x00,
    ),
}

FIRST_AZIMUTH = {"a": 1022, "b": 254, "c": 510}


# DATA FORMULAS

def video(a, r):
    return (a * 37 + r * 11 + ((r * r) >> 5) + ((a * r) >> 7)) & 255


def prior(line, r, h):
    return (line * 23 + r * 5 + h * 41 + ((r * (line + h)) >> 4)) & 255


def prior_line(line):
    line %= model.LINES
    return [model.record([prior(line, r, h) for h in range(model.HYPOTHESES)])
            for r in range(model.CELLS)]


# FILE WRITERS

def write_lines(path, lines):
    with open(path, "w", newline="\n") as out:
        for line in lines:
            out.write(line + "\n")


def config_lines(cfg):
    lines = [f"{e & 0xfff:03x}" for e in cfg.east]
    lines += [f"{n & 0xfff:03x}" for n in cfg.north]
    lines.append(f"{cfg.gain & 0xff:02x}")
    return lines


def expected_lines(first, cfg, tables):
    lines = []
    for step in range(SWEEPS):
        a = (first + step) % model.LINES
        window = [prior_line(a - 1), prior_line(a), prior_line(a + 1)]
        amplitudes = [video(a, r) for r in range(model.CELLS)]
        for rec, det in model.sweep(a, amplitudes, window, cfg, tables):
            lines.append(f"{det:04x}{rec:016x}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the golden case files.")
    parser.add_argument("--out", default="tests/cases", help="output folder")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    tables = model.Tables.default()

    write_lines(os.path.join(args.out, "sincos.hex"), [f"{word:08x}" for word in tables.sincos])
    write_lines(os.path.join(args.out, "recip.hex"), [f"{word:08x}" for word in tables.recip])

    for name, cfg in CONFIG_SETS.items():
        base = os.path.join(args.out, f"golden_{name}")
        expected = expected_lines(FIRST_AZIMUTH[name], cfg, tables)
        write_lines(base + ".cfg.hex", config_lines(cfg))
        write_lines(base + ".exp.hex", expected)

        maxima = [int(line[2:4], 16) for line in expected]
        counts = ", ".join(f"{value}: {maxima.count(value)}" for value in (255, 254, 0))
        print(f"golden_{name}: {len(maxima)} cells, maxima {counts}")


if __name__ == "__main__":
    main()
