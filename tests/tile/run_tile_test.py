#!/usr/bin/env python3
"""Tile unit test: random and directed row traffic against the reference model, at both lane counts.

It also writes the short six-lane case tests/cases/tile_rows.*, which the tile's sign-off replays in
tile_tb, and checks that the committed files match it.
"""

import argparse
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import iso_model  # noqa: E402

RTL_FILES = [
    "iso_tile.sv",
    "tile_control.sv",
    "tile_column.sv",
    "tile_seed_test.sv",
    "tile_seed_pair.sv",
    "tile_kept_list.sv",
]
ROWS = iso_model.ROW_COUNT
PHI = iso_model.PHI_COUNT
CASES = ROOT / "tests" / "cases"
CASE_NAME = "tile_rows"
CASE_EVENTS = 24
CASE_SEED = 2


# Event contents

def blank_rows(value=0):
    return [[value] * PHI for _ in range(ROWS)]


def noise_rows(rng, top):
    return [[rng.randint(0, top) for _ in range(PHI)] for _ in range(ROWS)]


def add_peak(rows, rng, row, phi, centre, spread):
    for d_row in (-1, 0, 1):
        for d_phi in (-1, 0, 1):
            if d_row or d_phi:
                neighbour = rows[row + d_row][(phi + d_phi) % PHI]
                rows[row + d_row][(phi + d_phi) % PHI] = max(neighbour, rng.randint(0, spread))
    rows[row][phi] = centre


def event_sparse(rng):
    rows = noise_rows(rng, 3)
    for _ in range(rng.randint(1, 12)):
        add_peak(rows, rng, rng.randint(1, 18), rng.randrange(PHI), rng.randint(5, 230), 4)
    return rows


def event_dense(rng):
    return noise_rows(rng, 254)


def event_near_full(rng):
    return [[rng.randint(240, 254) for _ in range(PHI)] for _ in range(ROWS)]


def event_plateau(rng):
    values = rng.choice([(0, 5, 6), (4, 4, 5), (7, 7, 7, 8), (0, 1)])
    return [[rng.choice(values) for _ in range(PHI)] for _ in range(ROWS)]


def event_saturated(rng):
    rows = event_sparse(rng) if rng.random() < 0.5 else event_dense(rng)
    for _ in range(rng.randint(1, 10)):
        rows[rng.randrange(ROWS)][rng.randrange(PHI)] = 255
    return rows


def event_equal_peaks(rng):
    """Peaks of the same shape, so the core ET ties and phi, then eta, decide."""
    rows = blank_rows()
    centre = rng.randint(20, 200)
    ring = rng.randint(0, centre - 1)
    places = set()
    for _ in range(rng.randint(2, 10)):
        places.add((rng.randrange(2, 18, 3), rng.randrange(0, PHI, 3)))
    for row, phi in places:
        for d_row in (-1, 0, 1):
            for d_phi in (-1, 0, 1):
                rows[row + d_row][(phi + d_phi) % PHI] = ring
    for row, phi in places:
        rows[row][phi] = centre
    return rows


RING_CELLS = [(d_row, d_phi) for d_row in range(-2, 3) for d_phi in range(-2, 3)
              if max(abs(d_row), abs(d_phi)) == 2]


def event_boundary(rng):
    """Isolated peaks, 6 phi apart, with 16 * annulus within one count of R * core."""
    rows = blank_rows()
    ratio = rng.randint(0, 63)
    for phi in range(rng.randrange(6), PHI, 6):
        row = rng.randint(4, 15)
        neighbour = 2 * rng.randint(0, 40)
        centre = 96
        core = centre + 8 * neighbour
        annulus = max(0, ratio * core // 16 + rng.choice((-1, 0, 0, 1)))
        for position, (d_row, d_phi) in enumerate(RING_CELLS):
            share = annulus // 16 + (1 if position < annulus % 16 else 0)
            rows[row + d_row][(phi + d_phi) % PHI] = min(share, 254)
        for d_row in (-1, 0, 1):
            for d_phi in (-1, 0, 1):
                rows[row + d_row][(phi + d_phi) % PHI] = neighbour
        rows[row][phi] = centre
    return rows, ratio


def event_saturated_ring(rng):
    """Isolated peaks with one saturated tower in or just outside the 5x5 box."""
    rows = blank_rows()
    for phi in range(rng.randrange(6), PHI, 6):
        row = rng.randint(4, 15)
        for d_row in (-1, 0, 1):
            for d_phi in (-1, 0, 1):
                rows[row + d_row][(phi + d_phi) % PHI] = rng.randint(0, 100)
        rows[row][phi] = rng.choice((200, 254, 255))
        d_row, d_phi = rng.choice(RING_CELLS + [(3, 0), (-3, 1), (0, 3), (1, -3)])
        if 0 <= row + d_row < ROWS:
            rows[row + d_row][(phi + d_phi) % PHI] = 255
    return rows, 63


def event_wrap(rng):
    """Equal towers across the phi 71 to 0 wrap and the strip edges."""
    rows = noise_rows(rng, 2)
    value = rng.randint(10, 100)
    row = rng.randint(2, 17)
    for phi in rng.choice([(71, 0), (11, 12), (23, 24), (35, 36), (47, 48), (59, 60), (70, 71, 0, 1)]):
        rows[row][phi] = value
    return rows


STYLES = [
    (event_sparse, 6),
    (event_dense, 3),
    (event_near_full, 1),
    (event_plateau, 2),
    (event_saturated, 2),
    (event_equal_peaks, 2),
    (event_boundary, 2),
    (event_saturated_ring, 2),
    (event_wrap, 1),
    (lambda rng: blank_rows(), 1),
    (lambda rng: blank_rows(rng.choice((1, 254))), 1),
]


def make_event(rng):
    style = rng.choices([s for s, _ in STYLES], weights=[w for _, w in STYLES])[0]
    made = style(rng)
    ratio = None
    if isinstance(made, tuple):
        made, ratio = made
    threshold = rng.choices((0, 1, 16, 255, rng.randint(0, 255), rng.randint(0, 60)),
                            weights=(2, 2, 4, 1, 1, 4))[0]
    if ratio is None:
        ratio = rng.choice((0, 4, 63, rng.randint(0, 63)))
    return made, threshold, ratio


def bank_row(row, tile):
    data = 0
    for column in range(16):
        data |= row[(12 * tile - 2 + column) % PHI] << (8 * column)
    return data


# Traffic

class Traffic:
    def __init__(self, rng, lanes):
        self.rng = rng
        self.spacing = 12 // lanes
        self.delay = 5 if lanes == 6 else 6
        self.lines = []
        self.last_row = -100
        self.expected = []
        self.resets = []
        self.tight = False

    def idle(self, count, rst_n=1):
        for _ in range(count):
            self.lines.append((rst_n, 0, 0, self.rng.randrange(64), self.rng.randrange(256),
                               self.rng.getrandbits(128)))

    def gap(self):
        pick = self.rng.random()
        if self.tight or pick < 0.6:
            return 0
        if pick < 0.9:
            return self.rng.randint(1, 4)
        return self.rng.randint(5, 40)

    def row(self, first, data, threshold, ratio):
        wait = self.last_row + self.spacing - len(self.lines)
        self.idle(max(0, wait) + self.gap())
        self.last_row = len(self.lines)
        self.lines.append((1, 1, int(first), ratio, threshold, data))

    def event(self, rows, tile, threshold, ratio, count=ROWS, wild_settings=False):
        start = None
        for index in range(count):
            if wild_settings and index != 4:
                settings = (self.rng.randrange(256), self.rng.randrange(64))
            else:
                settings = (threshold, ratio)
            self.row(index == 0, bank_row(rows[index], tile), *settings)
            if start is None:
                start = self.last_row
        if count == ROWS:
            entries = iso_model.tile_list(rows, tile, threshold, ratio)
            self.expected.append((start, self.last_row + 1 + self.delay, entries))

    def stray(self):
        self.row(False, self.rng.getrandbits(128), self.rng.randrange(256), self.rng.randrange(64))

    def reset(self, length):
        self.resets.append((len(self.lines), len(self.lines) + length))
        self.idle(length, rst_n=0)

    def finish(self):
        self.idle(self.delay + 8)
        kept = []
        for start, edge, entries in self.expected:
            lost = any(begin < edge and end > start for begin, end in self.resets)
            if not lost:
                kept.append((edge, entries))
        return kept


def build_traffic(rng, lanes, events):
    traffic = Traffic(rng, lanes)
    traffic.idle(3, rst_n=0)

    # Directed start: first edge after reset, then minimum spacing back to back
    traffic.tight = True
    for tile in range(6):
        rows, threshold, ratio = make_event(rng)
        traffic.event(rows, tile, threshold, ratio)
    traffic.tight = False

    for _ in range(events):
        rows, threshold, ratio = make_event(rng)
        tile = rng.randrange(6)
        pick = rng.random()
        if pick < 0.05:
            traffic.event(rows, tile, threshold, ratio, count=rng.randint(1, 19))
        elif pick < 0.08:
            traffic.stray()
        elif pick < 0.10:
            traffic.reset(rng.randint(1, 4))
        elif pick < 0.12:
            traffic.event(rows, tile, threshold, ratio, count=rng.randint(1, 19))
            traffic.reset(rng.randint(1, 3))
        else:
            traffic.event(rows, tile, threshold, ratio, wild_settings=rng.random() < 0.2)

    # Directed end: rows without row_first after an event's row 19
    # Forty late rows are more than the 32 that a 5-bit row count needs to come round to row 19
    # again, so a tile that kept counting would give an extra best_valid.
    for late_rows, tight in ((1, True), (40, False)):
        traffic.tight = tight
        traffic.event(event_sparse(rng), rng.randrange(6), 16, 4)
        for _ in range(late_rows):
            traffic.row(False, rng.getrandbits(128), 1, 63)
    traffic.tight = True
    rows, threshold, ratio = make_event(rng)
    traffic.event(rows, rng.randrange(6), threshold, ratio)
    traffic.tight = False
    return traffic.lines, traffic.finish()


def render_case(name, lines, expected, header):
    stimulus = [header]
    for rst_n, valid, first, ratio, threshold, data in lines:
        word = (rst_n << 146) | (valid << 145) | (first << 144) | (ratio << 138) | (threshold << 130) | data
        stimulus.append(f"{word:037x}")
    expect = [header]
    for edge, entries in expected:
        et = iso = eta = phi = 0
        for index, (entry_et, entry_iso, entry_eta, entry_phi) in enumerate(entries):
            et |= entry_et << (12 * index)
            iso |= entry_iso << index
            eta |= entry_eta << (4 * index)
            phi |= entry_phi << (4 * index)
        word = (edge << 84) | (et << 36) | (iso << 32) | (eta << 16) | phi
        expect.append(f"{word:032x}")
    count = [header, f"{len(lines):08x}", f"{len(expected):08x}"]
    return {f"{name}.stimulus.hex": stimulus, f"{name}.expect.hex": expect, f"{name}.count.hex": count}


def write_case(folder, files):
    for file_name, text in files.items():
        (folder / file_name).write_text("\n".join(text) + "\n")


# Committed case at six lanes, short enough to run with every mutant
def committed_case():
    rng = random.Random(CASE_SEED * 10 + 6)
    lines, expected = build_traffic(rng, 6, CASE_EVENTS)
    header = (f"// generated by tests/tile/run_tile_test.py --write-case "
              f"(six lanes, {CASE_EVENTS} random events, seed {CASE_SEED})")
    return render_case(CASE_NAME, lines, expected, header)


def stale_case_files():
    stale = []
    for file_name, text in committed_case().items():
        path = CASES / file_name
        if not path.is_file() or path.read_text() != "\n".join(text) + "\n":
            stale.append(file_name)
    return stale


def run(lanes, events, seed, folder, rtl):
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(seed * 10 + lanes)
    lines, expected = build_traffic(rng, lanes, events)
    write_case(folder, render_case("tile", lines, expected, "// generated by tests/tile/run_tile_test.py"))

    binary = folder / "obj" / "Vtile_tb"
    build = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-ZERODLY", "-j", "4",
             f"-DISO_SEED_LANES={lanes}", f"-I{rtl}", "--top-module", "tile_tb",
             "-Mdir", str(folder / "obj"), "tests/tile/tile_tb.sv"] + [str(rtl / name) for name in RTL_FILES]
    subprocess.run(build, cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([str(binary), f"+case_dir={folder}", "+case=tile"],
                            cwd=ROOT, capture_output=True, text=True)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("ERROR", "BENCH", "tile:"))]
    for line in verdicts[-25:]:
        print(line)
    return result.returncode == 0 and bool(verdicts) and verdicts[-1] == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="+", default=[6, 4])
    parser.add_argument("--events", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default=str(ROOT / "build" / "tile_test"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--write-case", action="store_true",
                        help=f"write tests/cases/{CASE_NAME}.* from the generator and stop")
    args = parser.parse_args()

    if args.write_case:
        write_case(CASES, committed_case())
        print(f"wrote tests/cases/{CASE_NAME}.*")
        return 0

    stale = stale_case_files()
    for file_name in stale:
        print(f"differs from the generator: tests/cases/{file_name}")
    passed = not stale
    for lanes in args.lanes:
        folder = ROOT / args.build / f"lanes_{lanes}"
        passed &= run(lanes, args.events, args.seed, folder, pathlib.Path(args.rtl).resolve())
    print("TILE TEST PASS" if passed else "TILE TEST FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
