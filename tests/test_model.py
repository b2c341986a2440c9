# ============================================================================
# test_model.py
# Hand-worked cases for the lane reference model
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import mdet_model as model


def apriori(values):
    la = [0] * 32
    for k, value in values.items():
        la[k] = value
    return la


# ----------------------------------------------------------------------------
# Metric
# ----------------------------------------------------------------------------

def test_penalty_counts_disagreeing_used_bits():
    la = apriori({0: 10, 1: -128, 2: 0, 3: 7, 8: -3})
    # bit 0 disagrees (1 against +10), bit 1 disagrees (0 against -128),
    # bit 2 has no a-priori value, bit 3 agrees, bit 8 disagrees (0 against -3)
    assert model.penalty(0b0101, la, 3) == 10 + 128 + 3
    # QPSK leaves bit 3 out, which agreed anyway
    assert model.penalty(0b0101, la, 0) == 10 + 128 + 3
    assert model.penalty(0b1101, apriori({3: -50}), 0) == 0
    assert model.penalty(0b1101, apriori({3: -50}), 1) == 0
    assert model.penalty(0b0101, apriori({3: -50}), 1) == 50


def test_largest_metric_fits_20_bits():
    worst = model.metric(65535, model.penalty(0, [-128] * 32, 3), 7)
    assert worst == 65535 + 4096 * 128 == 589823
    assert worst < 1 << 20


# ----------------------------------------------------------------------------
# LLR stage
# ----------------------------------------------------------------------------

def test_first_pass_difference_rounds_down():
    # bit 0: min1 - min0 = 87 - 100 = -13, and -13 >>> 2 = -4
    # bit 1 and layer 1 bits 0, 1 see only hypothesis 0, so they give the clip
    llrs = model.detect_tone([0b0, 0b1], [100, 87], None, 0, 2, 9)
    assert llrs[0] == -4
    assert llrs[1] == 9
    assert llrs[2:8] == [0] * 6
    assert llrs[8] == 9 and llrs[9] == 9
    assert llrs[10:16] == [0] * 6


def test_positive_difference_saturates():
    llrs = model.detect_tone([0b0, 0b1], [0, 40000], None, 3, 0, 5)
    assert llrs[0] == 127
    llrs = model.detect_tone([0b0, 0b1], [40000, 0], None, 3, 0, 5)
    assert llrs[0] == -128


def test_clip_rule():
    # bit 0 sees only hypothesis 1 and bit 2 only hypothesis 0: the clip
    # alone, whatever the a-priori value
    labels, distances = [0b01, 0b11], [500, 300]
    assert model.detect_tone(labels, distances, apriori({0: 5}), 3, 0, 127)[0] == -127
    assert model.detect_tone(labels, distances, apriori({0: -100}), 3, 0, 127)[0] == -127
    assert model.detect_tone(labels, distances, apriori({2: -128}), 3, 0, 0)[2] == 0
    assert model.detect_tone(labels, distances, apriori({2: 100}), 3, 0, 20)[2] == 20
    # bit 1 sees both: (300 - 500) >>> shift
    assert model.detect_tone(labels, distances, None, 3, 0, 127)[1] == -128
    assert model.detect_tone(labels, distances, None, 3, 3, 127)[1] == -25
    assert model.detect_tone(labels, distances, None, 3, 6, 127)[1] == -4


def test_clip_keeps_sign_when_decoder_agrees():
    # Every candidate holds bit 0 at 0 and bit 1 at 1, and the decoder agrees
    # with the list more strongly than the clip. Subtracting La would turn
    # both signs round.
    labels, distances = [0b10, 0b10], [100, 200]
    llrs = model.detect_tone(labels, distances, apriori({0: 80, 1: -80}), 3, 0, 32)
    assert llrs[0] == 32
    assert llrs[1] == -32


def test_design_review_r1():
    # LLR shift 7, La = -128 on bits 1 to 4 that both candidates hold at 0, La_0 = +96
    la = apriori({0: 96, 1: -128, 2: -128, 3: -128, 4: -128})
    labels, distances = [0x0, 0x1], [63900, 65500]
    assert model.penalty(labels[0], la, 3) == 512
    assert model.penalty(labels[1], la, 3) == 608
    assert model.metric(63900, 512, 7) == 129436
    assert model.metric(65500, 608, 7) == 143324

    # (143324 - 129436) >>> 7 = 108, less 96. A 16-bit metric would have
    # saturated both minima to 65535 and given -96.
    llrs = model.detect_tone(labels, distances, la, 3, 7, 20)
    assert llrs[0] == 12
    assert llrs[1:] == [20] * 31


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------

def test_list_beat_fields():
    labels = [0] * 16
    distances = [0] * 16
    labels[3] = 0xDEADBEEF
    distances[3] = 0x1234
    beat = model.pack_list(labels, distances)
    assert beat >> 96 & 0xFFFFFFFF == 0xDEADBEEF
    assert beat >> 560 & 0xFFFF == 0x1234
    assert beat.bit_length() <= model.tone_bits(16)
    assert model.unpack_list(beat, 16) == (labels, distances)


def test_byte_beat_fields():
    values = list(range(-16, 16))
    values[0] = -128
    values[31] = 127
    beat = model.pack_bytes(values)
    assert beat & 0xFF == 0x80
    assert beat >> 248 == 0x7F
    assert model.unpack_bytes(beat) == values
