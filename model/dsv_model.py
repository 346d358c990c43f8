# Asity-DSV reference model

import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

SHOT = 0x1
SEGMENT_END = 0x2
STRIPE_END = 0x3
KERNEL = 0x4
WINDOW = 0x5

COLUMNS = 256
WINDOW_ROWS = 24
STRIPE_ROWS = 16
HALO_ROWS = 4
CODES = 16
X_LIMIT = 1024
Y_LIMIT = 96
PIXEL_MAX = 65535
DROP_MAX = 511
COLUMN_RECORDS_MAX = 255

RESET_KERNEL = (0, 0, 0, 0, 0)
RESET_WINDOW = (0, 65535)


@dataclass
class Shot:
    x0: int
    x1: int
    y0: int
    y1: int
    dose: int


@dataclass
class Segment:
    index: int
    number: int
    shots: list
    drops: int


@dataclass
class Stripe:
    number: int
    kernel: tuple
    windows: list
    segments: list


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def shot_from_packet(packet):
    return Shot(x0=bits(packet, 59, 49),
                x1=bits(packet, 48, 38),
                y0=bits(packet, 37, 31),
                y1=bits(packet, 30, 24),
                dose=bits(packet, 7, 0))


def shot_is_valid(shot):
    return (shot.x0 < shot.x1 and shot.y0 < shot.y1
            and shot.x1 <= X_LIMIT and shot.y1 <= Y_LIMIT)


def shot_columns(shot):
    return (shot.x1 - 1) // 4 - shot.x0 // 4 + 1


def decode(packets):
    """Return the stripes whose STRIPE_END was accepted, in stream order.

    A stripe's horizontal pass needs every segment of the stripe, so a stripe
    still open at the end of the stream gives no stripe here.
    """
    kernel = RESET_KERNEL
    windows = [RESET_WINDOW] * CODES
    between_stripes = True
    last_accepted = None
    stripe_count = 0
    segment_count = 0
    stripe_kernel = kernel
    stripe_windows = list(windows)
    segments = []
    shots = []
    drops = 0
    stripes = []

    for packet in packets:
        opcode = bits(packet, 63, 60)
        accepted = True

        # Check validity
        if opcode == SHOT:
            shot = shot_from_packet(packet)
            accepted = shot_is_valid(shot)
        elif opcode == STRIPE_END:
            accepted = last_accepted == SEGMENT_END
        elif opcode == KERNEL:
            accepted = between_stripes
        elif opcode == WINDOW:
            accepted = between_stripes and bits(packet, 15, 0) <= bits(packet, 31, 16)
        elif opcode != SEGMENT_END:
            accepted = False

        if not accepted:
            drops += 1
            continue
        last_accepted = opcode

        # Open a stripe with the configuration as it stands
        if opcode in (SHOT, SEGMENT_END) and between_stripes:
            between_stripes = False
            stripe_kernel = kernel
            stripe_windows = list(windows)

        # Apply the packet
        if opcode == SHOT:
            shots.append(shot)
        elif opcode == SEGMENT_END:
            segments.append(Segment(index=segment_count,
                                    number=len(segments),
                                    shots=shots,
                                    drops=min(drops, DROP_MAX)))
            segment_count += 1
            shots = []
            drops = 0
        elif opcode == STRIPE_END:
            stripes.append(Stripe(number=stripe_count,
                                  kernel=stripe_kernel,
                                  windows=stripe_windows,
                                  segments=segments))
            stripe_count += 1
            segments = []
            between_stripes = True
        elif opcode == KERNEL:
            kernel = tuple(bits(packet, 8 * k + 7, 8 * k) for k in range(5))
        elif opcode == WINDOW:
            code = bits(packet, 35, 32)
            windows[code] = (bits(packet, 15, 0), bits(packet, 31, 16))

    return stripes


def coverage(low, high, count):
    starts = 4 * np.arange(count, dtype=np.int64)
    return np.clip(np.minimum(high, starts + 4) - np.maximum(low, starts), 0, 4)


def render_segment(shots):
    """Dose map of one segment, window rows by columns."""
    total = np.zeros((WINDOW_ROWS, COLUMNS), dtype=np.int64)
    for shot in shots:
        rows = coverage(shot.y0, shot.y1, WINDOW_ROWS)
        columns = coverage(shot.x0, shot.x1, COLUMNS)
        total += shot.dose * np.outer(rows, columns)
    return np.minimum(total, PIXEL_MAX)


def scale(total):
    return np.minimum((total + 128) >> 8, PIXEL_MAX)


def vertical_pass(dose, kernel):
    """Stripe rows of the vertical pass over window rows."""
    result = np.zeros((STRIPE_ROWS, dose.shape[1]), dtype=np.int64)
    for i in range(STRIPE_ROWS):
        w = i + HALO_ROWS
        total = kernel[0] * dose[w]
        for k in range(1, 5):
            total = total + kernel[k] * (dose[w - k] + dose[w + k])
        result[i] = scale(total)
    return result


def horizontal_pass(vertical, kernel):
    """Horizontal pass over the whole stripe, zero outside it."""
    width = vertical.shape[1]
    padded = np.zeros((vertical.shape[0], width + 8), dtype=np.int64)
    padded[:, 4:4 + width] = vertical
    total = kernel[0] * vertical
    for k in range(1, 5):
        total = total + kernel[k] * (padded[:, 4 - k:4 - k + width] + padded[:, 4 + k:4 + k + width])
    return scale(total)


def compare(response, codes, windows):
    """Under- and over-exposure flags of each pixel."""
    low = np.array([window[0] for window in windows], dtype=np.int64)
    high = np.array([window[1] for window in windows], dtype=np.int64)
    return response < low[codes], response > high[codes]


def segment_codes(target_beats, index):
    """Target codes of the index-th segment, stripe rows by columns."""
    beats = target_beats[COLUMNS * index:COLUMNS * (index + 1)]
    if len(beats) < COLUMNS:
        raise ValueError(f"target stream ends inside segment {index}")
    codes = np.zeros((STRIPE_ROWS, COLUMNS), dtype=np.int64)
    for c, beat in enumerate(beats):
        for i in range(STRIPE_ROWS):
            codes[i, c] = bits(beat, 4 * i + 3, 4 * i)
    return codes


def mask(flags):
    return sum(1 << i for i in range(STRIPE_ROWS) if flags[i])


def column_record(stripe, segment, column, under, over):
    return ((0b01 << 62) | (stripe % 1024) << 52 | (segment % 256) << 44
            | column << 36 | mask(over) << 16 | mask(under))


def segment_record(stripe, segment, under_count, over_count, flagged, drops):
    return ((0b10 << 62) | (stripe % 1024) << 52 | (segment % 256) << 44
            | under_count << 31 | over_count << 18 | flagged << 9 | drops)


def records(stripe, segment, under, over):
    """Column records then the segment record, for one segment's flags."""
    result = []
    flagged = 0
    for c in range(COLUMNS):
        if not (under[:, c].any() or over[:, c].any()):
            continue
        flagged += 1
        if flagged <= COLUMN_RECORDS_MAX:
            result.append(column_record(stripe, segment.number, c, under[:, c], over[:, c]))
    result.append(segment_record(stripe, segment.number,
                                 int(under.sum()), int(over.sum()),
                                 flagged, segment.drops))
    return result


def stripe_response(stripe):
    """Horizontal-pass result of a whole stripe, stripe rows by stripe columns."""
    dose = np.concatenate([render_segment(s.shots) for s in stripe.segments], axis=1)
    vertical = vertical_pass(dose, stripe.kernel)
    return horizontal_pass(vertical, stripe.kernel)


def run(shot_packets, target_beats):
    """Report records of a stream from reset, in order."""
    result = []
    for stripe in decode(shot_packets):
        response = stripe_response(stripe)
        codes = np.concatenate([segment_codes(target_beats, s.index) for s in stripe.segments], axis=1)
        under, over = compare(response, codes, stripe.windows)
        for k, segment in enumerate(stripe.segments):
            columns = slice(COLUMNS * k, COLUMNS * (k + 1))
            result += records(stripe.number, segment, under[:, columns], over[:, columns])
    return result


def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def check_case(folder):
    folder = Path(folder)
    expected = read_hex(folder / "report.hex")
    produced = run(read_hex(folder / "shot.hex"), read_hex(folder / "target.hex"))
    mismatches = sum(1 for a, b in zip(expected, produced) if a != b)
    mismatches += abs(len(expected) - len(produced))
    print(f"{folder.name}: {len(produced)} records, {mismatches} mismatches")
    return mismatches == 0


# Check case folders against their report files
if __name__ == "__main__":
    results = [check_case(folder) for folder in sys.argv[1:]]
    sys.exit(0 if results and all(results) else 1)
