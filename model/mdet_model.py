# ============================================================================
# mdet_model.py
# Bit-exact reference model of the lane detector
# ============================================================================

LABEL_BITS  = 32
LLR_BITS    = 8
BEAT_BITS   = 256
METRIC_BITS = 20
METRIC_MAX  = (1 << METRIC_BITS) - 1
LLR_MIN     = -(1 << (LLR_BITS - 1))
LLR_MAX     = (1 << (LLR_BITS - 1)) - 1


# ----------------------------------------------------------------------------
# Per-bit rules
# ----------------------------------------------------------------------------

def bits_per_layer(qam_bits):
    return 2 * (qam_bits + 1)


def bit_used(k, qam_bits):
    return k % 8 < bits_per_layer(qam_bits)


def saturate(value):
    return max(LLR_MIN, min(LLR_MAX, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Metric
# ----------------------------------------------------------------------------

def penalty(label, apriori, qam_bits):
    total = 0
    for k in range(LABEL_BITS):
        bit = label >> k & 1
        la = apriori[k]
        if bit_used(k, qam_bits) and ((la > 0 and bit) or (la < 0 and not bit)):
            total += abs(la)
    return total


def metric(distance, penalty_sum, llr_shift):
    value = distance + (penalty_sum << llr_shift)
    assert value <= METRIC_MAX
    return value


# ----------------------------------------------------------------------------
# One tone
# ----------------------------------------------------------------------------

def detect_tone(labels, distances, apriori, qam_bits, llr_shift, llr_clip):
    """Return the 32 extrinsic LLRs of one tone. A first pass has apriori None."""
    if apriori is None:
        apriori = [0] * LABEL_BITS

    minimum = [[METRIC_MAX, METRIC_MAX] for _ in range(LABEL_BITS)]
    seen = [[False, False] for _ in range(LABEL_BITS)]
    for label, distance in zip(labels, distances):
        value = metric(distance, penalty(label, apriori, qam_bits), llr_shift)
        for k in range(LABEL_BITS):
            h = label >> k & 1
            seen[k][h] = True
            minimum[k][h] = min(minimum[k][h], value)

    llrs = []
    for k in range(LABEL_BITS):
        la = apriori[k]
        if not bit_used(k, qam_bits):
            value = 0
        elif seen[k][0] and seen[k][1]:
            difference = signed(minimum[k][1] - minimum[k][0], METRIC_BITS + 1)
            value = (difference >> llr_shift) - la
        elif seen[k][0]:
            value = llr_clip
        elif seen[k][1]:
            value = -llr_clip
        else:
            value = 0
        llrs.append(saturate(value))
    return llrs


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------

def tone_bits(list_len):
    return 48 * list_len


def pack_list(labels, distances):
    list_len = len(labels)
    beat = 0
    for i, (label, distance) in enumerate(zip(labels, distances)):
        beat |= (label & 0xFFFFFFFF) << (32 * i)
        beat |= (distance & 0xFFFF) << (32 * list_len + 16 * i)
    return beat


def unpack_list(beat, list_len):
    labels = [beat >> (32 * i) & 0xFFFFFFFF for i in range(list_len)]
    distances = [beat >> (32 * list_len + 16 * i) & 0xFFFF for i in range(list_len)]
    return labels, distances


def pack_bytes(values):
    beat = 0
    for k, value in enumerate(values):
        assert LLR_MIN <= value <= LLR_MAX
        beat |= (value & 0xFF) << (8 * k)
    return beat


def unpack_bytes(beat):
    return [signed(beat >> (8 * k), LLR_BITS) for k in range(BEAT_BITS // LLR_BITS)]
