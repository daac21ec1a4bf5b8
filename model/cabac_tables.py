"""Arithmetic coder tables and context initialization used by both the model and the decoder."""

# rangeTabLps[pStateIdx][qRangeIdx] and transIdxLps, H.265 clause 9.3.4.3.2
RANGE_LPS = [
    [128, 176, 208, 240], [128, 167, 197, 227], [128, 158, 187, 216], [123, 150, 178, 205],
    [116, 142, 169, 195], [111, 135, 160, 185], [105, 128, 152, 175], [100, 122, 144, 166],
    [95, 116, 137, 158], [90, 110, 130, 150], [85, 104, 123, 142], [81, 99, 117, 135],
    [77, 94, 111, 128], [73, 89, 105, 122], [69, 85, 100, 116], [66, 80, 95, 110],
    [62, 76, 90, 104], [59, 72, 86, 99], [56, 69, 81, 94], [53, 65, 77, 89],
    [51, 62, 73, 85], [48, 59, 69, 80], [46, 56, 66, 76], [43, 53, 63, 72],
    [41, 50, 59, 69], [39, 48, 56, 65], [37, 45, 54, 62], [35, 43, 51, 59],
    [33, 41, 48, 56], [32, 39, 46, 53], [30, 37, 43, 50], [29, 35, 41, 48],
    [27, 33, 39, 45], [26, 31, 37, 43], [24, 30, 35, 41], [23, 28, 33, 39],
    [22, 27, 32, 37], [21, 26, 30, 35], [20, 24, 29, 33], [19, 23, 27, 31],
    [18, 22, 26, 30], [17, 21, 25, 28], [16, 20, 23, 27], [15, 19, 22, 25],
    [14, 18, 21, 24], [14, 17, 20, 23], [13, 16, 19, 22], [12, 15, 18, 21],
    [12, 14, 17, 20], [11, 14, 16, 19], [11, 13, 15, 18], [10, 12, 15, 17],
    [10, 12, 14, 16], [9, 11, 13, 15], [9, 11, 12, 14], [8, 10, 12, 14],
    [8, 9, 11, 13], [7, 9, 11, 12], [7, 9, 10, 12], [7, 8, 10, 11],
    [6, 8, 9, 11], [6, 7, 9, 10], [6, 7, 8, 9], [2, 2, 2, 2],
]

TRANS_LPS = [
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
]


def trans_mps(state):
    return min(state + 1, 62) if state < 62 else state


CONTEXT_COUNT = 192

# Working set layout
TRANSFORM_SKIP = 0
EXPLICIT_RDPCM = 2
EXPLICIT_RDPCM_DIR = 4
LAST_X_PREFIX = 6
LAST_Y_PREFIX = 24
CODED_SUB_BLOCK = 42
SIG_COEFF = 46
GREATER1 = 90
GREATER2 = 114
FREE_START = 120

# initValue per init type (0 = I, 1 = P, 2 = B), typed in from H.265 (RExt) clause 9.3.2.2.
# The standard gives explicit_rdpcm contexts for init types 1 and 2 only, so type 0 keeps 154
# there. The two transform-skip sig_coeff_flag contexts of RExt (141/111 for I, 140/140 for P
# and B) are the least certain entries. Contexts 120 to 172 stand for the CU and PU syntax
# elements that the interface specification lists under "Slice initialization"; 125, 159 to 172
# and 173 to 191 have no initValue in the standard and start from 154.
LAST_PREFIX_INIT = [
    [110, 110, 124, 125, 140, 153, 125, 127, 140, 109, 111, 143, 127, 111, 79, 108, 123, 63],
    [125, 110, 94, 110, 95, 79, 125, 111, 110, 78, 110, 111, 111, 95, 94, 108, 123, 108],
    [125, 110, 124, 110, 95, 94, 125, 111, 111, 79, 125, 126, 111, 111, 79, 108, 123, 93],
]

CODED_SUB_BLOCK_INIT = [
    [91, 171, 134, 141],
    [121, 140, 61, 154],
    [121, 140, 61, 154],
]

SIG_COEFF_INIT = [
    [111, 111, 125, 110, 110, 94, 124, 108, 124, 107, 125, 141, 179, 153, 125, 107, 125, 141,
     179, 153, 125, 107, 125, 141, 179, 153, 125, 140, 139, 182, 182, 152, 136, 152, 136, 153,
     136, 139, 111, 136, 139, 111, 141, 111],
    [155, 154, 139, 153, 139, 123, 123, 63, 153, 166, 183, 140, 136, 153, 154, 166, 183, 140,
     136, 153, 154, 166, 183, 140, 136, 153, 154, 170, 153, 123, 123, 107, 121, 107, 121, 167,
     151, 183, 140, 151, 183, 140, 140, 140],
    [170, 154, 139, 153, 139, 123, 123, 63, 124, 166, 183, 140, 136, 153, 154, 166, 183, 140,
     136, 153, 154, 166, 183, 140, 136, 153, 154, 170, 153, 138, 138, 122, 121, 122, 121, 167,
     151, 183, 140, 151, 183, 140, 140, 140],
]

GREATER1_INIT = [
    [140, 92, 137, 138, 140, 152, 138, 139, 153, 74, 149, 92, 139, 107, 122, 152, 140, 179,
     166, 182, 140, 227, 122, 197],
    [154, 196, 196, 167, 154, 152, 167, 182, 182, 134, 149, 136, 153, 121, 136, 137, 169, 194,
     166, 167, 154, 167, 137, 182],
    [154, 196, 167, 167, 154, 152, 167, 182, 182, 134, 149, 136, 153, 121, 136, 122, 169, 208,
     166, 167, 154, 152, 167, 182],
]

EXPLICIT_RDPCM_INIT = [
    [154, 154, 154, 154],
    [139, 139, 139, 139],
    [139, 139, 139, 139],
]

# Contexts 120 to 158 in index order, 154 where the standard gives no value
PIPELINE_SYNTAX_INIT = [
    [153, 200, 139, 141, 157, 154, 154, 154, 154, 154, 184, 154, 154, 154, 184, 63, 154, 154,
     154, 154, 154, 154, 154, 154, 154, 154, 154, 153, 138, 138, 111, 141, 94, 138, 182, 154,
     154, 154, 154],
    [153, 185, 107, 139, 126, 154, 197, 185, 201, 149, 154, 139, 154, 154, 154, 152, 79, 110,
     122, 95, 79, 63, 31, 31, 153, 153, 168, 124, 138, 94, 153, 111, 149, 107, 167, 154, 154,
     140, 198],
    [153, 160, 107, 139, 126, 154, 197, 185, 201, 134, 154, 139, 154, 154, 183, 152, 79, 154,
     137, 95, 79, 63, 31, 31, 153, 153, 168, 224, 167, 122, 153, 111, 149, 92, 167, 154, 154,
     169, 198],
]

GREATER2_INIT = [
    [138, 153, 136, 167, 152, 152],
    [107, 167, 91, 122, 107, 167],
    [107, 167, 91, 107, 107, 167],
]


def build_init_values():
    table = []
    for init_type in range(3):
        values = [154] * CONTEXT_COUNT
        values[TRANSFORM_SKIP:TRANSFORM_SKIP + 2] = [139] * 2
        values[EXPLICIT_RDPCM:EXPLICIT_RDPCM + 4] = EXPLICIT_RDPCM_INIT[init_type]
        values[LAST_X_PREFIX:LAST_X_PREFIX + 18] = LAST_PREFIX_INIT[init_type]
        values[LAST_Y_PREFIX:LAST_Y_PREFIX + 18] = LAST_PREFIX_INIT[init_type]
        values[CODED_SUB_BLOCK:CODED_SUB_BLOCK + 4] = CODED_SUB_BLOCK_INIT[init_type]
        values[SIG_COEFF:SIG_COEFF + 44] = SIG_COEFF_INIT[init_type]
        values[GREATER1:GREATER1 + 24] = GREATER1_INIT[init_type]
        values[GREATER2:GREATER2 + 6] = GREATER2_INIT[init_type]
        values[FREE_START:FREE_START + 39] = PIPELINE_SYNTAX_INIT[init_type]
        assert len(values) == CONTEXT_COUNT
        table.append(values)
    return table


INIT_VALUES = build_init_values()


def init_state(init_value, slice_qp):
    """7-bit context {valMps, pStateIdx} from initValue, clause 9.3.2.2."""
    qp = min(max(slice_qp, 0), 51)
    slope = (init_value >> 4) * 5 - 45
    offset = ((init_value & 15) << 3) - 16
    state = min(max(((slope * qp) >> 4) + offset, 1), 126)
    if state <= 63:
        return 63 - state
    return 64 | (state - 64)


def slice_contexts(init_type, slice_qp):
    return [init_state(value, slice_qp) for value in INIT_VALUES[init_type]]
