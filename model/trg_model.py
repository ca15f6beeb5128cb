#!/usr/bin/env python3
# ============================================================================
# trg_model.py : reference model of the trigger block
# ============================================================================

import math

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

FRAME_SIDE = 22
CENTER_LOW = 3
CENTER_HIGH = 18
CENTERS = 256
FRAME_WORDS = 242
PACKET_WORDS = FRAME_WORDS + 1
SCORED_WORDS = 24
TEMPLATE_WORDS = 64

PAIR_OFFSETS = [
    (0, 1), (0, 2), (0, 3),
    (1, -3), (1, -2), (1, -1), (1, 0), (1, 1), (1, 2),
    (2, -3), (2, -2), (2, -1), (2, 0), (2, 1),
    (3, -3), (3, -2), (3, -1), (3, 0),
]

NEIGHBORHOOD = [
    (dq, dr)
    for dq in range(-3, 4)
    for dr in range(-3, 4)
    if abs(dq + dr) <= 3
]

KIND_FRAME = 1
KIND_WRITE = 2
KIND_READ = 3

RECORD_FRAME = 1
RECORD_READ = 2

SPACE_REGISTERS = 0
SPACE_CORRECTION = 1
SPACE_TEMPLATE = 2

REG_THRESHOLD = 0
REG_SCALE = 1
REG_ERRORS = 2


def center_index(q, r):
    return 16 * (r - CENTER_LOW) + (q - CENTER_LOW)


def center_position(index):
    return CENTER_LOW + index % 16, CENTER_LOW + index // 16


def word_pixels(i):
    """Pixel positions (q, r) of the low and high half of frame word i."""
    r = i // 11
    k = i % 11
    return (2 * k, r), (2 * k + 1, r)


# ----------------------------------------------------------------------------
# Templates
# ----------------------------------------------------------------------------

class Template:
    def __init__(self, weights, number, spare=0):
        assert len(weights) == 19
        assert all(0 <= w <= 3 for w in weights)
        assert 0 <= number < 128
        self.weights = list(weights)
        self.number = number
        self.spare = spare & ((1 << 19) - 1)

    def word(self):
        value = 0
        for k, w in enumerate(self.weights):
            value |= w << (2 * k)
        value |= self.number << 38
        value |= self.spare << 45
        return value

    @staticmethod
    def from_word(value):
        weights = [(value >> (2 * k)) & 3 for k in range(19)]
        return Template(weights, (value >> 38) & 127, value >> 45)

    def weight_map(self):
        """Weight of each of the 37 offsets, from the centre and pair weights."""
        full = {(0, 0): self.weights[0]}
        for k, (dq, dr) in enumerate(PAIR_OFFSETS, start=1):
            full[(dq, dr)] = self.weights[k]
            full[(-dq, -dr)] = self.weights[k]
        assert sorted(full) == sorted(NEIGHBORHOOD)
        return full


def ellipse_weight(dq, dr, a, b, theta):
    x = dq + dr / 2.0
    y = dr * math.sqrt(3.0) / 2.0
    u = x * math.cos(theta) + y * math.sin(theta)
    v = -x * math.sin(theta) + y * math.cos(theta)
    rho2 = (u / a) ** 2 + (v / b) ** 2
    if rho2 <= 0.25 + 1e-9:
        return 3
    if rho2 <= 0.5625 + 1e-9:
        return 2
    if rho2 <= 1.0 + 1e-9:
        return 1
    return 0


def ellipse_template(size, shape, orientation, number):
    a = 2.0 + size
    b = a / (1.5, 2.0, 3.0)[shape]
    theta = math.pi * orientation / 16.0
    full = {d: ellipse_weight(d[0], d[1], a, b, theta) for d in NEIGHBORHOOD}
    for dq, dr in NEIGHBORHOOD:
        assert full[(dq, dr)] == full[(-dq, -dr)]
    weights = [full[(0, 0)]] + [full[d] for d in PAIR_OFFSETS]
    return Template(weights, number)


def reference_parameters(t):
    return t // 48, (t // 16) % 3, t % 16


def reference_set():
    """The 96 reference templates, indexed by template number."""
    return [ellipse_template(*reference_parameters(t), t) for t in range(96)]


def reference_place(t):
    """Partition and word of reference template t."""
    return t // 24, t % 24


# ----------------------------------------------------------------------------
# Pixels
# ----------------------------------------------------------------------------

def correct(raw, entry, high):
    shift = 16 if high else 0
    pedestal = (entry >> shift) & 0xFF
    gain = (entry >> (shift + 8)) & 0xFF
    return min(65535, (max(raw - pedestal, 0) * gain) >> 6)


def scale_pixel(pixel, scale):
    return min(255, pixel >> min(scale, 8))


def image_words(raw):
    """Frame words of a raw image given as raw[q][r]."""
    words = []
    for i in range(FRAME_WORDS):
        (q0, r0), (q1, r1) = word_pixels(i)
        words.append(raw[q0][r0] | (raw[q1][r1] << 16))
    return words


# ----------------------------------------------------------------------------
# Scoring and sort
# ----------------------------------------------------------------------------

def score(pixels, q, r, weight_map):
    """Direct 37-term sum of one centre against one template."""
    total = 0
    for (dq, dr), w in weight_map.items():
        total += w * pixels[q + dq][r + dr]
    return total


def result_key(score_value, number):
    return (score_value << 7) | (127 - number)


def best_per_center(pixels, templates):
    """Best (score, template number) of every centre over the scored templates."""
    maps = [(t.number, [(d, w) for d, w in t.weight_map().items() if w])
            for t in templates]
    results = []
    for index in range(CENTERS):
        q, r = center_position(index)
        best_key = result_key(0, 127)
        best = (0, 127)
        for number, terms in maps:
            total = 0
            for (dq, dr), w in terms:
                total += w * pixels[q + dq][r + dr]
            key = result_key(total, number)
            if key > best_key:
                best_key = key
                best = (total, number)
        results.append(best)
    return results


def sort_candidates(results, threshold):
    passing = [(s, i, n) for i, (s, n) in enumerate(results) if s > threshold]
    passing.sort(key=lambda c: (-c[0], c[1]))
    return passing[:4]


def candidate_word(candidate):
    if candidate is None:
        return 0
    s, index, number = candidate
    return (1 << 31) | (index << 23) | (number << 16) | s


def count_above(results, threshold):
    return sum(1 for s, _ in results if s > threshold)


def frame_record(frame_number, candidates, above):
    slots = list(candidates) + [None] * (4 - len(candidates))
    words = [candidate_word(c) for c in slots]
    head = ((RECORD_FRAME << 60) | (len(candidates) << 56) | (above << 16)
            | frame_number)
    return [head, words[0] | (words[1] << 32), words[2] | (words[3] << 32)]


def read_record(space, address, data):
    return [(RECORD_READ << 60) | (space << 56) | address, data]


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class Block:
    """State of the block and its packet parser, in stream order."""

    def __init__(self):
        self.correction = [None] * 256
        self.templates = [[None] * TEMPLATE_WORDS for _ in range(4)]
        self.records = []
        self.frames = []
        self.reset()

    def reset(self):
        self.threshold = 0
        self.scale = 0
        self.errors = 0
        self.packet = None

    def abort(self):
        self.errors = min(self.errors + 1, 0xFFFF)
        self.packet = None

    # Packet framing

    def transfer(self, first, last, data):
        if first:
            if self.packet is not None:
                self.abort()
            self.start(data)
            if self.packet is None:
                return
        elif self.packet is None:
            return
        else:
            self.packet["words"].append(data)

        count = len(self.packet["words"])
        expected = self.packet["length"]
        if last:
            if count == expected:
                packet = self.packet
                self.packet = None
                self.complete(packet)
            else:
                self.abort()
        elif count == expected:
            self.abort()

    def start(self, header):
        kind = header >> 28
        space = (header >> 24) & 0xF
        if kind == KIND_FRAME:
            length = PACKET_WORDS
        elif kind == KIND_WRITE and space <= 5:
            length = 3 if space >= SPACE_TEMPLATE else 2
        elif kind == KIND_READ and space <= 5:
            length = 1
        else:
            self.abort()
            return
        self.packet = {"kind": kind, "space": space, "length": length,
                       "words": [header]}

    def complete(self, packet):
        header = packet["words"][0]
        kind = packet["kind"]
        space = packet["space"]
        address = header & 0xFFFF
        if kind == KIND_FRAME:
            self.score_frame(header & 0xFFFF, packet["words"][1:])
        elif kind == KIND_WRITE:
            data = packet["words"][1]
            if space >= SPACE_TEMPLATE:
                data |= packet["words"][2] << 32
            self.write(space, address, data)
        else:
            data = self.read(space, address)
            self.records.append(("read", read_record(space, address, data)))

    # Configuration

    def write(self, space, address, data):
        if space == SPACE_REGISTERS:
            register = address & 3
            if register == REG_THRESHOLD:
                self.threshold = data & 0xFFFF
            elif register == REG_SCALE:
                self.scale = data & 0xF
        elif space == SPACE_CORRECTION:
            self.correction[address & 0xFF] = data & 0xFFFFFFFF
        else:
            self.templates[space - SPACE_TEMPLATE][address & 63] = data

    def read(self, space, address):
        if space == SPACE_REGISTERS:
            return [self.threshold, self.scale, self.errors, 0][address & 3]
        if space == SPACE_CORRECTION:
            value = self.correction[address & 0xFF]
        else:
            value = self.templates[space - SPACE_TEMPLATE][address & 63]
        assert value is not None, "read of an unwritten memory word"
        return value

    # Frames

    def corrected_pixels(self, words):
        pixels = [[0] * FRAME_SIDE for _ in range(FRAME_SIDE)]
        for i, word in enumerate(words):
            entry = self.correction[i]
            assert entry is not None, "frame uses an unwritten correction entry"
            (q0, r0), (q1, r1) = word_pixels(i)
            pixels[q0][r0] = correct(word & 0xFFFF, entry, False)
            pixels[q1][r1] = correct(word >> 16, entry, True)
        return pixels

    def scored_templates(self):
        templates = []
        for part in range(4):
            for address in range(SCORED_WORDS):
                value = self.templates[part][address]
                assert value is not None, "frame uses an unwritten template"
                templates.append(Template.from_word(value))
        return templates

    def score_frame(self, number, words):
        pixels = self.corrected_pixels(words)
        scaled = [[scale_pixel(p, self.scale) for p in column]
                  for column in pixels]
        results = best_per_center(scaled, self.scored_templates())
        candidates = sort_candidates(results, self.threshold)
        above = count_above(results, self.threshold)
        self.frames.append({"number": number, "results": results,
                            "candidates": candidates, "above": above,
                            "scaled": scaled})
        self.records.append(("frame", frame_record(number, candidates, above)))


def distinct_maps(templates):
    return len({tuple(sorted(t.weight_map().items())) for t in templates})


if __name__ == "__main__":
    reference = reference_set()
    print("reference templates", len(reference),
          "distinct weight maps", distinct_maps(reference))
