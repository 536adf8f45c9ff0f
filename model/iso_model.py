"""Reference model of the tower isolation engine."""

PHI_COUNT = 72
ROW_COUNT = 20
BAND_ROWS = 16
HALO_ROWS = 2
TILE_COUNT = 6
STRIP_WIDTH = 12
KEPT_COUNT = 4
MERGED_COUNT = 8
BEATS_PER_EVENT = 2 * ROW_COUNT
TOWERS_PER_BEAT = PHI_COUNT // 2
SATURATED_CODE = 255
SATURATED_ET = 4095
COUNTER_MAX = 0xFFFF
EMPTY = (0, 0, 0, 0)

# Neighbours a seed must be >= (earlier in eta-major order) and > (later)
LOWER_NEIGHBOURS = ((-1, -1), (-1, 0), (-1, 1), (0, -1))
UPPER_NEIGHBOURS = ((0, 1), (1, -1), (1, 0), (1, 1))


def _check_rows(rows):
    if len(rows) != ROW_COUNT:
        raise ValueError(f"expected {ROW_COUNT} rows, got {len(rows)}")
    for row in rows:
        if len(row) != PHI_COUNT:
            raise ValueError(f"expected {PHI_COUNT} towers per row, got {len(row)}")
        for code in row:
            if not 0 <= code <= SATURATED_CODE:
                raise ValueError(f"tower code {code} out of range")


def _check_settings(threshold, ratio):
    if not 0 <= threshold <= 255:
        raise ValueError(f"threshold {threshold} out of range")
    if not 0 <= ratio <= 63:
        raise ValueError(f"ratio {ratio} out of range")


def _window(rows, row, phi, half):
    total = 0
    saturated = False
    for d_row in range(-half, half + 1):
        for d_phi in range(-half, half + 1):
            code = rows[row + d_row][(phi + d_phi) % PHI_COUNT]
            total += code
            saturated = saturated or code == SATURATED_CODE
    return total, saturated


def is_local_max(rows, row, phi):
    centre = rows[row][phi]
    for d_row, d_phi in LOWER_NEIGHBOURS:
        if centre < rows[row + d_row][(phi + d_phi) % PHI_COUNT]:
            return False
    for d_row, d_phi in UPPER_NEIGHBOURS:
        if centre <= rows[row + d_row][(phi + d_phi) % PHI_COUNT]:
            return False
    return True


def seed_entry(rows, eta, phi, threshold, ratio):
    """Return (et, iso) for the band tower at (eta, global phi), or None if it is no seed."""
    row = eta + HALO_ROWS
    centre = rows[row][phi]
    if centre < threshold:
        return None
    if not is_local_max(rows, row, phi):
        return None

    core, core_sat = _window(rows, row, phi, 1)
    box, box_sat = _window(rows, row, phi, 2)
    annulus = box - core
    et = SATURATED_ET if core_sat else core
    iso = int(not box_sat and 16 * annulus <= ratio * core)
    return et, iso


def _rank_key(entry):
    et, _, eta, phi = entry
    return (entry == EMPTY, -et, phi, eta)


def tile_list(rows, k, threshold, ratio):
    _check_rows(rows)
    _check_settings(threshold, ratio)
    if not 0 <= k < TILE_COUNT:
        raise ValueError(f"tile {k} out of range")

    seeds = []
    for eta in range(BAND_ROWS):
        for local_phi in range(STRIP_WIDTH):
            found = seed_entry(rows, eta, STRIP_WIDTH * k + local_phi, threshold, ratio)
            if found is not None:
                seeds.append((found[0], found[1], eta, local_phi))

    seeds.sort(key=_rank_key)
    kept = seeds[:KEPT_COUNT]
    return kept + [EMPTY] * (KEPT_COUNT - len(kept))


def merge_lists(lists):
    """Merge the six kept lists (local phi) into the event's eight (global phi)."""
    if len(lists) != TILE_COUNT:
        raise ValueError(f"expected {TILE_COUNT} lists, got {len(lists)}")
    entries = []
    for k, kept in enumerate(lists):
        for entry in kept:
            if entry != EMPTY:
                et, iso, eta, local_phi = entry
                entries.append((et, iso, eta, local_phi + STRIP_WIDTH * k))

    entries.sort(key=_rank_key)
    best = entries[:MERGED_COUNT]
    return best + [EMPTY] * (MERGED_COUNT - len(best))


def evaluate_event(rows, threshold, ratio):
    return merge_lists([tile_list(rows, k, threshold, ratio) for k in range(TILE_COUNT)])


def event_beats(rows):
    """Split 20 rows into the 40 beats of an event, 36 towers each."""
    _check_rows(rows)
    beats = []
    for row in rows:
        beats.append(list(row[:TOWERS_PER_BEAT]))
        beats.append(list(row[TOWERS_PER_BEAT:]))
    return beats


def assemble_rows(beats):
    if len(beats) != BEATS_PER_EVENT:
        raise ValueError(f"expected {BEATS_PER_EVENT} beats, got {len(beats)}")
    return [list(beats[2 * r]) + list(beats[2 * r + 1]) for r in range(ROW_COUNT)]


class Engine:
    """Beat-level framing and drop counters, with BIST mode and overrun left out."""

    def __init__(self):
        self.events = []
        self.beats_dropped = 0
        self.events_dropped = 0
        self._open = None

    def beat(self, first, data):
        if len(data) != TOWERS_PER_BEAT:
            raise ValueError(f"expected {TOWERS_PER_BEAT} towers per beat, got {len(data)}")
        for code in data:
            if not 0 <= code <= SATURATED_CODE:
                raise ValueError(f"tower code {code} out of range")

        if first:
            if self._open is not None:
                self.events_dropped = min(self.events_dropped + 1, COUNTER_MAX)
            self._open = []
        elif self._open is None:
            self.beats_dropped = min(self.beats_dropped + 1, COUNTER_MAX)
            return

        self._open.append(list(data))
        if len(self._open) == BEATS_PER_EVENT:
            self.events.append(assemble_rows(self._open))
            self._open = None
