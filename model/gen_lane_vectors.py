#!/usr/bin/env python3
# ============================================================================
# gen_lane_vectors.py
# Writes the lane test vectors for $readmemh
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mdet_model as model

SEED  = 4129
CLIPS = [0, 1, 63, 64, 127, 40, 100, 17]

# File layout, in 256-bit words. The header word repeats as the last word.
#   header  [15:0] list length, [31:16] passes, [63:32] words
#   pass    [15:0] tones, [16] re-detection, [25:24] qam bits, [34:32] LLR shift,
#           [46:40] LLR clip, [63:48] cycles from tone to tone
#   tone    first pass: the list beat (low word first), then the LLR beat
#           re-detection: the a-priori beat, then the LLR beat


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def make_labels(rng, list_len, style):
    if style == "random":
        return [rng.getrandbits(32) for _ in range(list_len)]
    if style == "single":
        label = rng.getrandbits(32)
        return [label] * list_len
    if style == "pool":
        pool = [rng.getrandbits(32) for _ in range(3)]
        return [rng.choice(pool) for _ in range(list_len)]
    mask = rng.getrandbits(32) & rng.getrandbits(32)
    value = rng.getrandbits(32)
    return [(rng.getrandbits(32) & ~mask) | (value & mask) for _ in range(list_len)]


def make_distances(rng, list_len, style, llr_shift):
    if style == "random":
        return [rng.getrandbits(16) for _ in range(list_len)]
    if style == "high":
        spread = 1 << min(15, llr_shift + rng.randint(3, 8))
        return [65535 - rng.randint(0, spread) for _ in range(list_len)]
    if style == "tie":
        value = rng.getrandbits(16)
        return [value] * list_len
    width = min(65535, 1 << (llr_shift + rng.randint(4, 9)))
    base = rng.randint(0, 65535 - width)
    return [base + rng.randint(0, width) for _ in range(list_len)]


def make_apriori(rng, labels, style):
    if style == "zero":
        return [0] * 32
    if style == "small":
        return [rng.randint(-15, 15) for _ in range(32)]
    if style == "sparse":
        return [rng.randint(-128, 127) if rng.random() < 0.2 else 0 for _ in range(32)]
    if style == "strong":
        extremes = [127, 126, -128, -127, -126]
        return [rng.choice(extremes) if rng.random() < 0.75 else rng.randint(-128, 127)
                for _ in range(32)]
    if style == "against":
        reference = labels[0]
        values = []
        for k in range(32):
            magnitude = rng.randint(120, 128)
            la = magnitude if reference >> k & 1 else -magnitude
            values.append(max(-128, min(127, la)))
        return values
    return [rng.randint(-128, 127) for _ in range(32)]


# Design review R1: LLR shift 7, La = -128 on four bits that every candidate
# holds at 0, and La_0 = +96. Bit 0 must come out at +12.
def r1_list(rng, list_len):
    labels = [0x00000000, 0x00000001]
    distances = [63900, 65500]
    for _ in range(list_len - 2):
        labels.append(rng.getrandbits(32) & ~0x1E)
        distances.append(rng.randint(65500, 65535))
    return labels, distances


def r1_apriori():
    return [96, -128, -128, -128, -128] + [0] * 27


# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

class Vectors:
    def __init__(self, list_len, seed):
        self.list_len = list_len
        self.pairs = list_len // 2
        self.rng = random.Random(seed)
        self.passes = []
        self.lists = []

    def first_pass(self, qam_bits, llr_shift, llr_clip, count, label_styles, distance_styles,
                   gap=None, fixed=None):
        rng = self.rng
        self.lists = []
        tones = []
        for n in range(count):
            if fixed and n < len(fixed):
                labels, distances = fixed[n]
            else:
                labels = make_labels(rng, self.list_len, rng.choice(label_styles))
                distances = make_distances(rng, self.list_len, rng.choice(distance_styles), llr_shift)
            self.lists.append((labels, distances))
            llrs = model.detect_tone(labels, distances, None, qam_bits, llr_shift, llr_clip)
            tones.append((model.pack_list(labels, distances), model.pack_bytes(llrs)))
        self.passes.append((0, qam_bits, llr_shift, llr_clip, gap or self.pairs, tones))

    def redetection(self, qam_bits, llr_shift, llr_clip, count, apriori_styles, gap=None, fixed=None):
        assert count <= len(self.lists)
        rng = self.rng
        tones = []
        for n in range(count):
            labels, distances = self.lists[n]
            if fixed and n < len(fixed):
                apriori = fixed[n]
            else:
                apriori = make_apriori(rng, labels, rng.choice(apriori_styles))
            llrs = model.detect_tone(labels, distances, apriori, qam_bits, llr_shift, llr_clip)
            tones.append((model.pack_bytes(apriori), model.pack_bytes(llrs)))
        self.passes.append((1, qam_bits, llr_shift, llr_clip, gap or self.pairs, tones))

    def words(self):
        list_words = (model.tone_bits(self.list_len) + model.BEAT_BITS - 1) // model.BEAT_BITS
        body = []
        for redetect, qam_bits, llr_shift, llr_clip, gap, tones in self.passes:
            body.append(len(tones) | redetect << 16 | qam_bits << 24 | llr_shift << 32
                        | llr_clip << 40 | gap << 48)
            for data, llrs in tones:
                if redetect:
                    body.append(data)
                else:
                    body.extend(data >> (256 * w) & ((1 << 256) - 1) for w in range(list_words))
                body.append(llrs)
        total = len(body) + 2
        header = self.list_len | len(self.passes) << 16 | total << 32
        return [header] + body + [header]


def build(list_len, seed):
    vectors = Vectors(list_len, seed)
    rng = vectors.rng
    all_labels = ["random", "shared", "pool", "single"]
    all_distances = ["random", "window", "high", "tie"]
    all_apriori = ["zero", "small", "sparse", "strong", "against", "random"]

    # every QAM order at every LLR shift
    for qam_bits in range(4):
        vectors.first_pass(qam_bits, (2 * qam_bits + 1) % 8, CLIPS[qam_bits], 16,
                           all_labels, all_distances)
        for llr_shift in range(8):
            vectors.redetection(qam_bits, llr_shift, CLIPS[(qam_bits + llr_shift) % len(CLIPS)], 16,
                                all_apriori)

    # first pass at every LLR shift
    for llr_shift in range(8):
        vectors.first_pass(rng.randint(0, 3), llr_shift, rng.choice(CLIPS), 4,
                           ["random", "shared"], ["window", "tie"])

    # strong a-priori values near saturation (design review R1)
    vectors.first_pass(3, 7, 100, 32, ["shared", "pool", "single"], ["high"],
                       fixed=[r1_list(rng, list_len)])
    vectors.redetection(3, 7, 100, 32, ["strong", "against"], fixed=[r1_apriori()])
    vectors.redetection(3, 7, 0, 32, ["against"])
    vectors.redetection(2, 7, 127, 32, ["strong"])

    # bits with one hypothesis seen, and the clip values
    vectors.first_pass(3, 2, 127, 16, ["single", "pool", "shared"], all_distances)
    for llr_clip in [0, 1, 64, 127]:
        vectors.redetection(3, rng.randint(0, 7), llr_clip, 16, all_apriori)

    # random configurations, some with gaps between tones
    vectors.first_pass(rng.randint(0, 3), rng.randint(0, 7), rng.randint(0, 127), 64,
                       all_labels, all_distances, gap=vectors.pairs + 3)
    for _ in range(2):
        vectors.redetection(rng.randint(0, 3), rng.randint(0, 7), rng.randint(0, 127),
                            rng.randint(1, 64), all_apriori, gap=vectors.pairs + rng.randint(0, 5))
    return vectors.words()


def main():
    parser = argparse.ArgumentParser(description="Writes the lane test vectors")
    parser.add_argument("--list-len", type=int, default=16)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--out", default="tests/cases/lane_vectors.hex")
    args = parser.parse_args()
    if args.list_len % 2 or not 12 <= args.list_len <= 20:
        parser.error("list length must be even, 12 to 20")

    words = build(args.list_len, args.seed)
    with open(args.out, "w") as out:
        out.write(f"// Generated by model/gen_lane_vectors.py (LIST_LEN {args.list_len}, "
                  f"seed {args.seed}), do not edit\n")
        for word in words:
            out.write(f"{word:064x}\n")


if __name__ == "__main__":
    main()
