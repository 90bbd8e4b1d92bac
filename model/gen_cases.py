#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

import numpy as np

from emei_model import (LEVELS, RECORD_WORDS, ROOT, encode_regs, expected_files, level_size,
                        level_to_beats, package_strips, read_case, run_case, signed, strip_starts,
                        write_hex)

CASES = ROOT / "tests" / "cases"
Q24 = 1 << 24
BLUR_PIXELS = 0.8

# Shifts of J1..J6 that put every term near 50 LSB RMS on these scenes, chosen with the sweep of
# model/jacobian_scaling.py on the cases' passes: the first for the small focal-0 levels, the second
# for the workload's levels.
SMALL_SHIFTS = (8, 8, 5, 2, 3, 1)
WORKLOAD_SHIFTS = (8, 8, 6, 2, 4, 3)

# The specification's nominal floor, 2^-10 of the smallest diagonal sum. It turns away the coarsest
# small levels, whose 14 to 28 samples do not pin down six parameters.
PIVOT_FLOOR = 1 << 20


def q24(value):
    return int(round(value * Q24)) & 0xFFFFFFFF


def level(width, height, focal, passes=2, jshift=SMALL_SHIFTS, rshift=5):
    return dict(iterations=passes - 1, focal=focal, height_m1=height - 1,
                width16_m1=width // 16 - 1, rshift=rshift, jshift=jshift)


def registers(levels, speed, clip=0x2000, gate=0xFFFFFFFF, min_count=8, pivot_floor=PIVOT_FLOOR,
              noise_q=(420, 420), noise_r=(1700, 1700)):
    return dict(enable=1, level=levels, clip=clip, gate=gate, min_count=min_count,
                pivot_floor=pivot_floor & 0xFFFFFFFF, speed=q24(speed),
                noise_q_pitch=noise_q[0], noise_q_roll=noise_q[1],
                noise_r_pitch=noise_r[0], noise_r_roll=noise_r[1])


# SCENE

class Road:
    def __init__(self, seed, pitch, roll, components=48, contrast=26.0):
        rng = np.random.default_rng(seed)
        magnitude = np.exp(rng.uniform(math.log(3.0), math.log(120.0), components))
        angle = rng.uniform(0.0, math.pi, components)
        self.frequency = np.stack([magnitude * np.cos(angle), magnitude * np.sin(angle)], axis=1)
        weight = magnitude ** -0.35
        self.amplitude = contrast * weight / math.sqrt(0.5 * np.sum(weight ** 2))
        self.phase = rng.uniform(0.0, 2.0 * math.pi, components)
        self.pitch = pitch
        self.roll = roll
        self.lanes = (-1.6, 1.6)

    def render(self, u, v, focal_px):
        sigma = BLUR_PIXELS / focal_px
        value = np.full(u.shape, 120.0)

        # texture
        for (fu, fv), amplitude, phase in zip(self.frequency, self.amplitude, self.phase):
            blur = math.exp(-2.0 * math.pi ** 2 * sigma ** 2 * (fu * fu + fv * fv))
            if blur > 1e-3:
                value += amplitude * blur * np.cos(2.0 * math.pi * (fu * u + fv * v) + phase)

        # lane markings, dashed along the road
        rho = np.maximum(v + self.pitch + self.roll * u, 0.02)
        depth = 1.0 / rho
        dash = 0.5 + 0.5 * np.tanh(3.0 * np.cos(2.0 * math.pi * depth / 6.0))
        for lateral in self.lanes:
            width = np.sqrt((0.08 * rho) ** 2 + sigma ** 2)
            value += 70.0 * dash * (0.08 * rho / width) * np.exp(-0.5 * ((u - lateral * rho) / width) ** 2)
        return value


def displacement(theta, u, v):
    wx, wy, wz, tz, pitch, roll = theta
    quadratic_u = tz * roll - wy
    quadratic_v = tz + wx
    du = -wy + tz * pitch * u + wz * v + quadratic_u * u * u + quadratic_v * u * v
    dv = wx - wz * u + tz * pitch * v + quadratic_u * u * v + quadratic_v * v * v
    return du, dv


def inverse_warp(theta, u, v):
    source_u, source_v = u.copy(), v.copy()
    for _ in range(12):
        du, dv = displacement(theta, source_u, source_v)
        source_u, source_v = u - du, v - dv
    return source_u, source_v


def level_grid(width, height, focal):
    scale = float(1 << (7 + focal))
    p = np.arange(width) - width // 2
    q = np.arange(height) - height // 2
    return np.meshgrid(p / scale, q / scale)


def render_image(road, motions, width, height, focal, rng, noise=0.7):
    # Image k is the scene seen after the first k motions, so each coordinate is walked back through them.
    u, v = level_grid(width, height, focal)
    for theta in reversed(motions):
        u, v = inverse_warp(theta, u, v)
    value = road.render(u, v, float(1 << (7 + focal)))
    value += rng.normal(0.0, noise, value.shape)
    return np.clip(np.rint(value), 0, 255).astype(np.int64)


def add_patch(image, rows, columns):
    patched = image.copy()
    for y in rows:
        for x in columns:
            patched[y, x] = 235 if (x // 4 + y // 4) % 2 else 20
    return patched


# CASES

def truth(frames, tz, pitch, roll, rotation=(0.001, -0.0015, 0.0005), drift=0.004):
    motions = []
    for f in range(frames):
        wx, wy, wz = (r * (1.0 + 0.3 * math.sin(1.3 * f + i)) for i, r in enumerate(rotation))
        motions.append((wx, wy, wz, tz * (1.0 + 0.05 * math.sin(0.7 * f)), pitch + drift * f, roll))
    return motions


SMALL = [level(64, 16, 0), level(32, 8, 0), level(16, 4, 0)]


def case_table():
    table = {}

    table["workload"] = dict(
        frames=3, seed=11, truth=truth(3, 0.25, 0.06, 0.01),
        regs=registers([level(512, 40, 2, jshift=WORKLOAD_SHIFTS),
                        level(256, 20, 1, jshift=WORKLOAD_SHIFTS),
                        level(128, 10, 0, jshift=WORKLOAD_SHIFTS)], 0.24))

    table["small"] = dict(frames=4, seed=12, truth=truth(4, 0.32, 0.08, -0.02),
                          regs=registers(SMALL, 0.3))

    table["odd"] = dict(frames=2, seed=13, truth=truth(2, 0.3, 0.07, 0.015),
                        regs=registers([level(48, 37, 0), level(32, 13, 0), level(16, 3, 0)], 0.3))

    # The first pass sees the prior alone (dy = 2 * SPEED * q * q in Q.32), so SPEED puts row q = -22
    # exactly 15 lines down in frame 0 and row q = 22 exactly 15 1/16 lines up in frame 1.
    down = 240 * (1 << 27) / 484
    up = -241 * (1 << 27) / 484
    big = [level(32, 48, 0, passes=1), level(32, 48, 0, passes=1), level(32, 40, 0, passes=1)]
    table["motion15"] = dict(frames=2, seed=14, truth=truth(2, 0.2, 0.1, 0.0),
                             regs=registers(big, down / Q24), regs2=registers(big, up / Q24),
                             regs2_first=1)

    gate_levels = [level(64, 16, 0), level(32, 8, 0), level(16, 3, 0)]
    table["gate"] = dict(frames=2, seed=15, truth=truth(2, 0.3, 0.08, 0.0),
                         regs=registers(gate_levels, 0.3, min_count=20), patch=True, tune_gate=True)

    table["pivot"] = dict(frames=2, seed=16, truth=truth(2, 0.3, 0.08, 0.0),
                          regs=registers(SMALL, 0.3, pivot_floor=0x7FFFFFFF))

    table["commit"] = dict(frames=4, seed=17, truth=truth(4, 0.3, 0.08, 0.01),
                           regs=registers(SMALL, 0.3),
                           regs2=registers(SMALL, 0.36, clip=0x1000, noise_q=(900, 300),
                                           noise_r=(800, 3000)),
                           regs2_first=2, late_first=3)

    table["resize"] = dict(frames=4, seed=18, truth=truth(4, 0.3, 0.08, 0.01),
                           regs=registers(SMALL, 0.3),
                           regs2=registers([level(48, 20, 0), level(32, 10, 0), level(16, 5, 0)], 0.3),
                           regs2_first=2)

    table["markers"] = dict(frames=4, seed=19, truth=truth(4, 0.3, 0.08, 0.01),
                            regs=registers(SMALL, 0.3), masks=[0, 0b000101, 0b100000, 0])

    # A camera roll of 0.08 rad moves the footprint to the next line every 12 pixels along a row.
    table["roll"] = dict(frames=2, seed=21, truth=truth(2, 0.25, 0.06, 0.01, rotation=(0.001, -0.0015, 0.08)),
                         regs=registers([level(256, 24, 2), level(128, 12, 1), level(64, 6, 0)], 0.24))

    # Forty lines keep the window full at level 0, so the writer meets the sampler's reads on its last line.
    table["held"] = dict(frames=1, seed=22, truth=truth(1, 0.25, 0.06, 0.01),
                         regs=registers([level(256, 40, 1), level(128, 20, 0), level(64, 10, 0)], 0.24),
                         masks=[0b010000])
    # Fifteen lines of motion a frame on 64-pixel rows. The stalls run holds every cur_ line back, so the
    # footprint queue drains at row starts while the word store still holds the last footprint's words,
    # and it compares the cycle of every transfer with trace.hex (scripts/record_trace.sh).
    starve = [level(64, 48, 0, passes=1), level(64, 48, 0, passes=1), level(32, 40, 0, passes=1)]
    table["starve"] = dict(frames=3, seed=23, truth=truth(3, 0.2, 0.1, 0.0), regs=registers(starve, down / Q24))
    return table


# FILES

def frame_cfg(spec, frame):
    if "regs2" in spec and frame >= spec.get("regs2_first", spec["frames"]):
        return spec["regs2"]
    return spec["regs"]


def write_case(name, spec):
    directory = CASES / name
    directory.mkdir(parents=True, exist_ok=True)
    frames = spec["frames"]
    road = Road(spec["seed"], spec["truth"][0][4], spec["truth"][0][5])
    rng = np.random.default_rng(spec["seed"] + 1000)

    beats = []
    for frame in range(frames):
        cfg = frame_cfg(spec, frame)
        images = {}
        for role, count in (("template", frame), ("current", frame + 1)):
            for index in range(LEVELS):
                width, height = level_size(cfg, index)
                focal = cfg["level"][index]["focal"]
                image = render_image(road, spec["truth"][:count], width, height, focal, rng)
                if role == "current" and spec.get("patch") and height > 3:
                    last_strip = strip_starts(height, package_strips())[-1]
                    image = add_patch(image, range(max(last_strip, 1), height - 1),
                                      range(width // 4, 3 * width // 4))
                images[role, index] = image
        for role in ("template", "current"):
            for index in range(LEVELS):
                width, height = level_size(cfg, index)
                beats += level_to_beats(images[role, index].tolist(), width, height)

    write_hex(directory / "images.hex", beats, 16)
    write_hex(directory / "regs.hex", encode_regs(spec["regs"]), 8)
    if "regs2" in spec:
        write_hex(directory / "regs2.hex", encode_regs(spec["regs2"]), 8)
    masks = spec.get("masks", [0] * frames)
    meta = [frames, spec.get("regs2_first", frames), spec.get("late_first", frames)] + masks
    write_hex(directory / "meta.hex", meta, 8)
    return directory


def write_expect(directory):
    case = read_case(directory)
    files = expected_files(case)
    for name, words in files.items():
        write_hex(directory / name, words, 16)
    return case, files


# GATE TUNING

def gate_ratios(case):
    trace = []
    run_case(case, case["regs2_first"], trace=trace)
    clean, patched = [], []
    for entry in trace:
        if entry["level"] == 2 or entry["faulted"]:
            continue
        ratios = [rr / count for rr, count in zip(entry["rr"], entry["counts"]) if count]
        clean += ratios[:-1]
        patched += ratios[-1:]
    return max(clean), min(patched)


def tune_gate(name, spec):
    for _ in range(4):
        directory = write_case(name, spec)
        clean, patched = gate_ratios(read_case(directory))
        if clean < spec["regs"]["gate"] < patched:
            return clean, patched
        if patched <= clean:
            raise RuntimeError(f"{name}: patched strip ratio {patched:.0f} not above clean {clean:.0f}")
        spec["regs"]["gate"] = int(math.sqrt(clean * patched))
    raise RuntimeError(f"{name}: gate did not settle")


# SANITY FIGURE

def flow_error(theta, reference, cfg):
    width, height = level_size(cfg, 0)
    focal_px = float(1 << (7 + cfg["level"][0]["focal"]))
    u, v = level_grid(width, height, cfg["level"][0]["focal"])
    u, v = u[1:-1, 1:-1], v[1:-1, 1:-1]
    du, dv = displacement(theta, u, v)
    ru, rv = displacement(reference, u, v)
    return focal_px * float(np.sqrt(np.mean((du - ru) ** 2 + (dv - rv) ** 2)))


def report(name, spec, case, files):
    words = files["expect.hex"]
    kalman = (0.0, 0.0)
    lines = []
    for frame in range(case["frames"]):
        record = words[frame * RECORD_WORDS:(frame + 1) * RECORD_WORDS]
        cfg = case["regs2"] if frame >= case["regs2_first"] else case["regs"]
        values = []
        for word in record[1:4]:
            values += [signed(word, 32) / Q24, signed(word >> 32, 32) / Q24]
        initial = (0.0, 0.0, 0.0, signed(cfg["speed"], 32) / Q24) + kalman
        before = flow_error(initial, spec["truth"][frame], cfg)
        after = flow_error(values, spec["truth"][frame], cfg)
        updated = (record[0] >> 8) & 0xFF
        verdict = "toward" if after < before else "away" if after > before else "unchanged"
        lines.append(f"  frame {frame}: flow error {before:6.3f} -> {after:6.3f} px ({verdict}), "
                     f"{updated} passes updated, flags {record[0] & 0xF:x}, dropped {record[6]}")
        kalman = (signed(record[4], 32) / Q24, signed(record[4] >> 32, 32) / Q24)
    size = sum(f.stat().st_size for f in (CASES / name).iterdir())
    print(f"{name}: {size // 1024} KiB")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the test cases and their expected records.")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    table = case_table()
    names = args.names or list(table)
    print(f"STRIPS = {package_strips()}")
    for name in names:
        spec = table[name]
        if spec.get("tune_gate"):
            clean, patched = tune_gate(name, spec)
            print(f"{name}: gate {spec['regs']['gate']} between clean {clean:.0f} and patched {patched:.0f}")
        directory = write_case(name, spec)
        case, files = write_expect(directory)
        report(name, spec, case, files)
    return 0


if __name__ == "__main__":
    sys.exit(main())
