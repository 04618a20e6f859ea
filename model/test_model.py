#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Directed checks of the tlpchk reference model
# ============================================================================

import re
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tlpchk_model as model
from tlpchk_model import TLP_DWS

# ----------------------------------------------------------------------------
# DW values used below, written out by hand
# ----------------------------------------------------------------------------

NOP      = 0x00000000
LOCAL    = 0x00000081
END_END  = 0x00000092
DLP      = [0xD0D1D2D3, 0xD4D5D6D7, 0xD8D9DADB, 0xDCDDDEDF, 0xE0E1E2E3]

MRD32_L1       = 0x01000003    # Length 1
MRD32_L1_TC1   = 0x01002003    # TC 1 in byte 1 bits 7:5
MRD32_L1_TC2   = 0x01004003
MRD32_L2       = 0x02000003
MRD32_L24      = 0x18000003
MRD32_L25      = 0x19000003
MRD32_L33      = 0x21000003
CPL_L1_TC7     = 0x0100E00A
MWR32_L4       = 0x04000040
MWR32_L32      = 0x20000040
MWR32_L33      = 0x21000040
MWR32_L53      = 0x35000040
MWR32_L54      = 0x36000040
MWR32_L60      = 0x3C000040
CPLD_L33       = 0x2100004A
MWR64_L1024    = 0x00000060    # Length field 0 means 1,024 DWs
MRD64_L1024    = 0x00000020

ADDRESS_0      = 0x00000000
ADDRESS_1      = 0x04000000    # Address[7:2] = 1 in byte 3 bits 7:2
ADDRESS_1000   = 0xA00F0000    # 1000 = 0xF << 6 | 0x28
ADDRESS_1000_X = 0xA3FF0000    # same with Address[15:12] and byte 3 bits 1:0 set
ADDRESS_1023   = 0xFC0F0000


def flit_beats(dws):
    dws = list(dws) + [NOP] * (TLP_DWS - len(dws))
    assert len(dws) == TLP_DWS
    value = 0
    for k, dw in enumerate(dws + DLP):
        value |= dw << (32 * k)
    return value & ((1 << 1024) - 1), value >> 1024


def split_flits(stream):
    flits = [stream[i:i + TLP_DWS] for i in range(0, len(stream), TLP_DWS)]
    return flits or [[]]


def run(flits, ctrl=0x1F, tc_map=0x01, checker=None):
    checker = checker or model.TlpChecker()
    checker.write_register(model.REG_CTRL, ctrl)
    checker.write_register(model.REG_TC_MAP, tc_map)
    for dws in flits:
        checker.flit(*flit_beats(dws))
    return checker


def marks(checker, flit):
    beat0, beat1 = checker.egress[2 * flit:2 * flit + 2]
    return {
        "sop":  (beat0.sop, beat1.sop),
        "eop":  (beat0.eop, beat1.eop),
        "drop": (beat0.drop, beat1.drop),
    }


def codes(checker):
    return [tlp.code for tlp in checker.all_tlps]


def mrd32(dw0=MRD32_L1, address=ADDRESS_0):
    return [dw0, 0x11111111, address]


# ----------------------------------------------------------------------------
# Beats and marks
# ----------------------------------------------------------------------------

class BeatTests(unittest.TestCase):

    def test_single_read(self):
        checker = run([mrd32()])
        self.assertEqual(len(checker.egress), 2)
        beat0, beat1 = checker.egress
        self.assertEqual((beat0.dw_valid, beat1.dw_valid), (0xFFFFFFFF, 0x07FFFFFF))
        self.assertEqual(marks(checker, 0), {"sop": (0x1, 0), "eop": (0x4, 0), "drop": (0, 0)})
        data0, data1 = flit_beats(mrd32())
        self.assertEqual((beat0.data, beat1.data), (data0, data1))
        self.assertEqual(beat1.data >> (32 * 27), 0xE0E1E2E3DCDDDEDFD8D9DADBD4D5D6D7D0D1D2D3)
        self.assertEqual(checker.tlp_count, 1)
        self.assertEqual(checker.reports, [])

    def test_out_of_sequence_beats_and_mask(self):
        checker = model.TlpChecker()
        data0, data1 = flit_beats(mrd32())
        checker.beat(0, model.BEAT1_MASK, data1)
        self.assertEqual(checker.frame_err_count, 1)
        checker.beat(1, model.BEAT0_MASK, 0x1234)
        checker.beat(1, model.BEAT0_MASK, data0)
        self.assertEqual(checker.frame_err_count, 2)
        checker.beat(0, model.BEAT1_MASK, data1)
        self.assertEqual(len(checker.egress), 2)
        self.assertEqual(checker.egress[0].data, data0)

        checker.beat(1, model.BEAT0_MASK, data0)
        checker.beat(0, (1 << 128) - 1, data1)
        self.assertEqual(checker.frame_err_count, 3)
        self.assertEqual(len(checker.egress), 4)
        self.assertEqual(checker.egress[3].dw_valid, 0x07FFFFFF)
        self.assertEqual(marks(checker, 1)["sop"], (0x1, 0))

        self.assertEqual(checker.read_register(model.REG_STATUS), model.STATUS_FRAME_ERR)
        checker.write_register(model.REG_STATUS, model.STATUS_FRAME_ERR)
        self.assertEqual(checker.read_register(model.REG_STATUS), 0)
        checker.write_register(model.REG_FRAME_ERR, 0)
        self.assertEqual(checker.read_register(model.REG_FRAME_ERR), 0)


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

class RuleTests(unittest.TestCase):

    def test_mps_codes(self):
        self.assertEqual([model.mps_dws(code) for code in range(8)],
                         [32, 64, 128, 256, 512, 1024, 1024, 1024])

    def test_length(self):
        flits = [
            [MWR32_L32, 0xAAAAAAAA, ADDRESS_0] + [0x81] * 32,
            [MWR32_L33, 0xAAAAAAAA, ADDRESS_0] + [0x81] * 33,
            [CPLD_L33, 0xAAAAAAAA, 0xBBBBBBBB] + [0x92] * 33,
            mrd32(MRD32_L33),
        ]
        checker = run(flits, ctrl=0x01F)
        self.assertEqual(codes(checker), [0, 0x01, 0x01, 0])
        self.assertEqual(marks(checker, 0)["eop"], (0, 0x4))
        self.assertEqual(marks(checker, 1), {"sop": (0x1, 0), "eop": (0, 0x8),
                                             "drop": (0xFFFFFFFF, 0xF)})
        self.assertEqual([r.word for r in checker.reports], [0x00001, 0x00101])

    def test_byte_enables(self):
        cases = [
            ([0x01000103, 0x11111111, ADDRESS_0, 0x0F000000], 0),       # Length 1, last 0
            ([0x01000103, 0x11111111, ADDRESS_0, 0x00000000], 0),       # Length 1, both 0
            ([0x01000103, 0x11111111, ADDRESS_0, 0x1F000000], 0x02),    # Length 1, last 1
            ([0x02000103, 0x11111111, ADDRESS_0, 0xFF000000], 0),
            ([0x02000103, 0x11111111, ADDRESS_0, 0xF0000000], 0x02),    # first 0
            ([0x02000103, 0x11111111, ADDRESS_0, 0x0F000000], 0x02),    # last 0
            ([0x00000103, 0x11111111, ADDRESS_0, 0xFF000000], 0),       # Length 1,024
            ([0x00000103, 0x11111111, ADDRESS_0, 0xF0000000], 0x02),
            ([0x0100014A, 0x11111111, 0x22222222, 0x1F000000, 0x33333333], 0),  # CplD
            ([0x02000203, 0x11111111, ADDRESS_0, 0x00000000], 0),       # OHC-B only
            ([0x02000560, 0x11111111, 0x22222222, ADDRESS_0, 0xF0000000, 0x44444444,
              0x55555555, 0x66666666, 0x77777777], 0x02),              # MWr64, OHC-A and C
        ]
        checker = run([dws for dws, _ in cases], ctrl=0x11F)
        self.assertEqual(codes(checker), [code for _, code in cases])
        self.assertEqual(marks(checker, 10)["eop"], (1 << 8, 0))

    def test_4kb_boundary(self):
        cases = [
            (mrd32(MRD32_L24, ADDRESS_1000), 0),
            (mrd32(MRD32_L25, ADDRESS_1000), 0x04),
            (mrd32(MRD32_L24, ADDRESS_1000_X), 0),
            (mrd32(MRD32_L25, ADDRESS_1000_X), 0x04),
            (mrd32(MRD32_L1, ADDRESS_1023), 0),
            (mrd32(MRD32_L2, ADDRESS_1023), 0x04),
            ([MRD64_L1024, 0x11111111, 0xFFFFFFFF, ADDRESS_0], 0),
            ([MRD64_L1024, 0x11111111, 0x00000000, ADDRESS_1], 0x04),
            ([MRD64_L1024, 0x11111111, ADDRESS_1000, ADDRESS_0], 0),    # address from DW3
        ]
        checker = run([dws for dws, _ in cases])
        self.assertEqual(codes(checker), [code for _, code in cases])

    def test_traffic_class(self):
        flits = [mrd32(MRD32_L1), mrd32(MRD32_L1_TC1), mrd32(MRD32_L1_TC2),
                 [CPL_L1_TC7, 0x11111111, 0x22222222]]
        checker = run(flits, tc_map=0x05)
        self.assertEqual(codes(checker), [0, 0x08, 0, 0x08])
        self.assertEqual([r.word for r in checker.reports], [0x00008, 0x00108])

    def test_prefixes(self):
        header = mrd32()
        flits = [
            [LOCAL, LOCAL, END_END, END_END] + header,
            [LOCAL, LOCAL, END_END, END_END, 0x12345693] + header,
            [LOCAL, NOP, END_END] + header,
            [END_END, LOCAL] + header,
            [LOCAL, END_END] + mrd32(MRD32_L1_TC1),
            [END_END, LOCAL] + mrd32(MRD32_L1_TC1),
            [LOCAL] * 9 + header,
        ]
        checker = run(flits)
        self.assertEqual(codes(checker), [0, 0x10, 0x10, 0x10, 0x08, 0x10, 0x10])
        self.assertEqual([tlp.prefix_count for tlp in checker.all_tlps], [4, 5, 3, 2, 2, 2, 9])

        # P = 5: words 0 to 3 hold record DWs 4 to 7
        self.assertEqual(checker.log[0], (0x12345693, MRD32_L1, 0x11111111, ADDRESS_0, 0x510))
        self.assertEqual(checker.log[3], (MRD32_L1_TC1, 0x11111111, ADDRESS_0, NOP, 0x208))
        self.assertEqual(checker.log[5][4], 0x710)
        self.assertEqual(marks(checker, 1)["drop"], (0xFF, 0))

    def test_rule_enable(self):
        flits = [
            [0x01002103, 0x11111111, ADDRESS_0, 0x1F000000],   # BE and TC fail
            [MWR32_L33, 0xAAAAAAAA, ADDRESS_0] + [0] * 33,
            mrd32(MRD32_L25 | 0x2000, ADDRESS_1000),            # 4 KB and TC fail
            [LOCAL, LOCAL, END_END, END_END, END_END] + mrd32(MRD32_L1_TC1),
        ]
        checker = run(flits, ctrl=0x015)
        self.assertEqual(codes(checker), [0, 0x01, 0x04, 0x10])

    def test_prefix_fault_clears_other_bits(self):
        flits = [[END_END, LOCAL] + mrd32(MRD32_L1_TC1),
                 [LOCAL] * 5 + mrd32(MRD32_L1_TC1)]
        self.assertEqual(codes(run(flits, ctrl=0x01F)), [0x10, 0x10])
        self.assertEqual(codes(run(flits, ctrl=0x00F)), [0, 0])


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------

class FramingTests(unittest.TestCase):

    def test_nop_and_prefix_folding(self):
        flit = [NOP, 0x12345600, LOCAL, END_END] + mrd32(MRD32_L1_TC1) + [NOP] * 3 + mrd32()
        checker = run([flit])
        tlp = checker.all_tlps[0]
        self.assertEqual((tlp.start, tlp.header, tlp.end, tlp.prefix_count), (2, 4, 6, 2))
        self.assertEqual(marks(checker, 0), {"sop": (0x404, 0), "eop": (0x1040, 0),
                                             "drop": (0x7C, 0)})
        self.assertEqual(checker.log[0], (MRD32_L1_TC1, 0x11111111, ADDRESS_0, NOP, 0x208))

    def test_nop_between_every_tlp(self):
        flit = []
        for index in range(6):
            flit += [NOP] + mrd32(MRD32_L1_TC1 if index == 5 else MRD32_L1)
        checker = run([flit])
        self.assertEqual(marks(checker, 0), {"sop": (0x222222, 0), "eop": (0x888888, 0),
                                             "drop": (0xE00000, 0)})
        self.assertEqual([tlp.lane for tlp in checker.all_tlps], [i % model.LANES for i in range(6)])
        self.assertEqual([r.word for r in checker.reports], [((5 % model.LANES) << 5) | 0x08])

    def test_prefix_run_across_flits(self):
        flit0 = [MWR32_L54, 0xAAAAAAAA, ADDRESS_0] + [NOP] * 54 + [LOCAL, END_END]
        flit1 = [MRD32_L1_TC1, 0x77777777, ADDRESS_0]
        checker = run([flit0], ctrl=0x11F)
        self.assertEqual(checker.egress, [])
        run([flit1], ctrl=0x11F, checker=checker)
        self.assertEqual(marks(checker, 0), {"sop": (0x1, 0x02000000), "eop": (0, 0x01000000),
                                             "drop": (0, 0x06000000)})
        self.assertEqual(marks(checker, 1), {"sop": (0, 0), "eop": (0x4, 0), "drop": (0x7, 0)})
        self.assertEqual([r.word for r in checker.reports], [0x00028])
        self.assertEqual(checker.log[0], (MRD32_L1_TC1, 0x77777777, ADDRESS_0, NOP, 0x228))

    def test_header_across_flits(self):
        flit0 = [MWR32_L54, 0xAAAAAAAA, ADDRESS_0] + [0x81] * 54 + [0x19000120, 0x88888888]
        flit1 = [0x99999999, ADDRESS_1000, 0xF0000000]
        checker = run([flit0, flit1], ctrl=0x11F)
        self.assertEqual(codes(checker), [0, 0x06])
        self.assertEqual(marks(checker, 0), {"sop": (0x1, 0x02000000), "eop": (0, 0x01000000),
                                             "drop": (0, 0x06000000)})
        self.assertEqual(marks(checker, 1), {"sop": (0, 0), "eop": (0x4, 0), "drop": (0x7, 0)})
        self.assertEqual([r.word for r in checker.reports], [0x00026])
        self.assertEqual(checker.log[0], (0x19000120, 0x88888888, 0x99999999, ADDRESS_1000, 0x26))

    def test_record_across_flits(self):
        flit0 = [MWR32_L53, 0xAAAAAAAA, ADDRESS_0] + [NOP] * 53 + [0x01000020, 0x11111111, 0x22222222]
        flit1 = [0x33333333] + mrd32()
        checker = run([flit0], ctrl=0x11F)
        self.assertEqual(checker.egress, [])
        run([flit1], ctrl=0x11F, checker=checker)
        self.assertEqual(len(checker.egress), 4)
        self.assertEqual(marks(checker, 0), {"sop": (0x1, 0x01000000), "eop": (0, 0x00800000),
                                             "drop": (0, 0)})
        self.assertEqual(marks(checker, 1), {"sop": (0x2, 0), "eop": (0x9, 0), "drop": (0, 0)})

    def test_late_starts_judged_in_their_flit(self):
        # Each flit ends with a start whose judged DWs end by DW 58
        tails = [
            (mrd32(MRD32_L1_TC1), 0x08),                                  # 3-DW base at DW 56
            ([0x01002103, 0x11111111, ADDRESS_0, 0x0F000000], 0x08),      # OHC-A at DW 58
            ([LOCAL, END_END] + mrd32(MRD32_L1_TC1), 0x08),               # prefixes from DW 54
            ([LOCAL] * 5 + mrd32(MRD32_L1_TC1), 0x10),                    # P of 5 from DW 51
            ([LOCAL] * 8, 0x10),                                          # header DW0 to come
        ]
        body = [MWR32_L4, 0x22222222, ADDRESS_0] + [0x44444444] * 4
        for tail, code in tails:
            flit = body + [NOP] * (TLP_DWS - len(body) - len(tail)) + tail
            checker = run([flit])
            self.assertEqual(len(checker.egress), 2, "tail %s" % [hex(dw) for dw in tail])
            self.assertEqual(codes(checker), [0, code])

        # The long prefix run is judged on its first eight DWs and ends later
        self.assertEqual(marks(checker, 0), {"sop": (1, 1 << 19), "eop": (0x40, 0),
                                             "drop": (0, 0xFF << 19)})
        self.assertEqual(checker.log[0], (LOCAL,) * 4 + (0x710 | (1 % model.LANES) << 5,))
        run([[LOCAL, NOP] + mrd32()], checker=checker)
        self.assertEqual(marks(checker, 1), {"sop": (0, 0), "eop": (0x10, 0), "drop": (0x1F, 0)})

    def test_late_starts_wait_for_next_flit(self):
        tails = [
            [MRD64_L1024, 0x11111111, 0x22222222],                  # 4-DW base at DW 56
            [0x01000103, 0x11111111, ADDRESS_0],                     # OHC-A past DW 58
            [LOCAL] * 5 + [0x01000103, 0x11111111],                  # P of 5 from DW 52
            [LOCAL, LOCAL, LOCAL],                                   # P unknown
        ]
        for tail in tails:
            flit = [NOP] * (TLP_DWS - len(tail)) + tail
            checker = run([flit])
            self.assertEqual(checker.egress, [], "tail %s" % [hex(dw) for dw in tail])
            run([[ADDRESS_0, 0xFF000000] + [NOP] * 10], checker=checker)
            self.assertEqual(len(checker.egress), 4)

    def test_word_3_of_3_dw_base(self):
        checker = run([mrd32(MRD32_L1_TC1) + mrd32(), [0x00004060, 0x1, 0x2, 0x3] + [0x5] * 4])
        self.assertEqual(checker.log[0], (MRD32_L1_TC1, 0x11111111, ADDRESS_0, 0, 0x008))
        self.assertEqual(checker.log[1], (0x00004060, 0x1, 0x2, 0x3, 0x009))

    def test_4kb_write_from_dw10(self):
        stream = mrd32()
        stream += [MWR32_L4, 0x22222222, ADDRESS_0, 0x81, 0x92, NOP, 0x12]
        stream += [MWR64_L1024, 0x33333333, 0x00000000, ADDRESS_0]
        stream += [NOP if k % 3 else 0x81 for k in range(1024)]
        stream += mrd32()
        flits = split_flits(stream)
        self.assertEqual(len(flits), 18)

        checker = run(flits, ctrl=0x51F)
        self.assertEqual([(t.start, t.end) for t in checker.all_tlps],
                         [(0, 2), (3, 9), (10, 1037), (1038, 1040)])
        self.assertEqual(len(checker.egress), 36)
        self.assertEqual(marks(checker, 0), {"sop": (0x409, 0), "eop": (0x204, 0),
                                             "drop": (0, 0)})
        for flit in range(1, 17):
            self.assertEqual(marks(checker, flit), {"sop": (0, 0), "eop": (0, 0), "drop": (0, 0)})
        self.assertEqual(marks(checker, 17), {"sop": (0, 0x08), "eop": (0, 0x24),
                                              "drop": (0, 0)})

        checker = run(flits, ctrl=0x41F)
        self.assertEqual(codes(checker), [0, 0, 0x01, 0])
        self.assertEqual(marks(checker, 0)["drop"], (0xFFFFFC00, 0x07FFFFFF))
        for flit in range(1, 17):
            self.assertEqual(marks(checker, flit)["drop"], (0xFFFFFFFF, 0x07FFFFFF))
        self.assertEqual(marks(checker, 17)["drop"], (0xFFFFFFFF, 0x7))
        self.assertEqual([r.word for r in checker.reports], [0x00041])
        self.assertEqual(checker.log[0], (MWR64_L1024, 0x33333333, 0, 0, 0x41))


# ----------------------------------------------------------------------------
# Log ring, registers and reset
# ----------------------------------------------------------------------------

class LogTests(unittest.TestCase):

    def test_full_log(self):
        checker = run([mrd32(MRD32_L1_TC1)] * 258)
        words = [r.word for r in checker.reports]
        self.assertEqual(words[0], 0x00008)
        self.assertEqual(words[255], 0x0FF08)
        self.assertEqual(words[256:], [0x10008, 0x10008])
        self.assertEqual(checker.lost_count, 2)
        self.assertEqual(checker.read_register(model.REG_LOG_WR), 256)
        self.assertEqual(checker.read_register(model.REG_STATUS), 0x13)

        checker.write_register(model.REG_LOG_RD, 1)
        run([mrd32(MRD32_L1_TC1)], checker=checker)
        self.assertEqual(checker.reports[-1].word, 0x00008)
        self.assertEqual(checker.read_register(model.REG_LOG_WR), 257)
        self.assertEqual(checker.read_register(model.LOG_WINDOW + 16), 0x008)

        checker.write_register(model.REG_LOG_RD, 0)
        self.assertEqual(checker.read_register(model.REG_LOG_RD), 1)
        checker.write_register(model.REG_LOG_RD, 257)
        self.assertEqual(checker.read_register(model.REG_LOG_RD), 257)
        self.assertEqual(checker.read_register(model.REG_STATUS), model.STATUS_LOST)

    def test_registers_and_reset(self):
        checker = run([[MWR32_L60, 0xAAAAAAAA, ADDRESS_0] + [0] * 56],
                      ctrl=0x11F, tc_map=0x03)
        self.assertEqual(checker.read_register(model.REG_ID), 0x544C5043)
        self.assertEqual(checker.read_register(model.REG_CTRL), 0x11F)
        self.assertEqual(len(checker.egress), 2)

        checker.reset()
        self.assertEqual(checker.read_register(model.REG_CTRL), 0x1F)
        self.assertEqual(checker.read_register(model.REG_TC_MAP), 0x01)
        checker.flit(*flit_beats(mrd32()))
        self.assertEqual(len(checker.egress), 4)
        self.assertEqual(marks(checker, 1)["sop"], (0x1, 0))
        self.assertEqual(checker.read_register(model.REG_TLP_COUNT), 1)
        checker.write_register(model.REG_TLP_COUNT, 0x5A5A)
        self.assertEqual(checker.read_register(model.REG_TLP_COUNT), 0)


# ----------------------------------------------------------------------------
# Hold-buffer overflow
# ----------------------------------------------------------------------------

class OverflowTests(unittest.TestCase):

    def test_flit_lost_at_beat_0(self):
        checker = run([mrd32()])
        data0, data1 = flit_beats(mrd32(MRD32_L1_TC1))
        checker.beat(1, model.BEAT0_MASK, data0, hold_full=True)
        checker.beat(0, model.BEAT1_MASK, data1)
        self.assertEqual(len(checker.egress), 2)
        self.assertEqual(checker.overflow_count, 1)
        self.assertEqual(checker.frame_err_count, 0)
        self.assertEqual(checker.tlp_count, 1)
        self.assertEqual(checker.reports, [])
        self.assertEqual(checker.read_register(model.REG_STATUS), model.STATUS_OVERFLOW)

        run([mrd32(MRD32_L2)], checker=checker)
        self.assertEqual(len(checker.egress), 4)
        self.assertEqual(checker.egress[2].data, flit_beats(mrd32(MRD32_L2))[0])
        self.assertEqual(marks(checker, 1)["sop"], (0x1, 0))

    def test_full_at_beat_1_has_no_effect(self):
        checker = model.TlpChecker()
        data0, data1 = flit_beats(mrd32())
        checker.beat(1, model.BEAT0_MASK, data0)
        checker.beat(0, model.BEAT1_MASK, data1, hold_full=True)
        self.assertEqual([beat.data for beat in checker.egress], [data0, data1])
        self.assertEqual(checker.overflow_count, 0)
        self.assertEqual(checker.read_register(model.REG_STATUS), 0)

    def test_discarding_start_frees_its_place(self):
        checker = model.TlpChecker()
        data0, data1 = flit_beats(mrd32())
        checker.beat(1, model.BEAT0_MASK, 0x5A5A)
        checker.beat(1, model.BEAT0_MASK, data0, hold_full=True)
        checker.beat(0, model.BEAT1_MASK, data1)
        self.assertEqual((checker.overflow_count, checker.frame_err_count), (0, 1))
        self.assertEqual([beat.data for beat in checker.egress], [data0, data1])

    def test_start_after_refused_beat_0(self):
        checker = model.TlpChecker()
        data0, data1 = flit_beats(mrd32())
        lost0, _ = flit_beats(mrd32(MRD32_L1_TC1))
        checker.beat(1, model.BEAT0_MASK, lost0, hold_full=True)
        checker.beat(1, model.BEAT0_MASK, 0x5A5A, hold_full=True)
        self.assertEqual((checker.overflow_count, checker.frame_err_count), (2, 1))
        checker.beat(1, model.BEAT0_MASK, data0)
        checker.beat(0, model.BEAT1_MASK, data1)
        self.assertEqual((checker.overflow_count, checker.frame_err_count), (2, 2))
        self.assertEqual([beat.data for beat in checker.egress], [data0, data1])
        self.assertEqual(checker.reports, [])

    def test_beats_around_a_refused_flit(self):
        checker = model.TlpChecker()
        data0, data1 = flit_beats(mrd32())
        checker.beat(0, model.BEAT1_MASK, data1, hold_full=True)
        checker.beat(1, model.BEAT0_MASK, 0x5A5A, hold_full=True)
        checker.beat(0, model.BEAT1_MASK, 0xA5A5)
        checker.beat(0, model.BEAT1_MASK, 0xA5A5)
        self.assertEqual((checker.overflow_count, checker.frame_err_count), (1, 2))
        checker.beat(1, model.BEAT0_MASK, data0)
        checker.beat(0, model.BEAT1_MASK, data1)
        self.assertEqual([beat.data for beat in checker.egress], [data0, data1])

    def test_bad_mask_of_refused_flit(self):
        checker = model.TlpChecker()
        data0, data1 = flit_beats(mrd32())
        checker.beat(1, model.BEAT1_MASK, data0, hold_full=True)
        checker.beat(0, model.BEAT1_MASK, data1)
        self.assertEqual((checker.overflow_count, checker.frame_err_count), (1, 1))
        self.assertEqual(checker.egress, [])

    def test_counter_and_status_clear(self):
        checker = model.TlpChecker()
        for _ in range(3):
            checker.beat(1, model.BEAT0_MASK, 0, hold_full=True)
            checker.beat(0, model.BEAT1_MASK, 0)
        self.assertEqual(checker.read_register(model.REG_OVERFLOW), 3)
        checker.write_register(model.REG_OVERFLOW, 0xFFFFFFFF)
        self.assertEqual(checker.read_register(model.REG_OVERFLOW), 0)
        self.assertEqual(checker.read_register(model.REG_STATUS), model.STATUS_OVERFLOW)
        checker.write_register(model.REG_STATUS, model.STATUS_OVERFLOW)
        self.assertEqual(checker.read_register(model.REG_STATUS), 0)
        self.assertEqual(checker.egress, [])


# ----------------------------------------------------------------------------
# Lanes and drop records
# ----------------------------------------------------------------------------

class LaneTests(unittest.TestCase):

    def test_lanes_follow_package(self):
        self.assertEqual(model.LANES, model.package_lanes())
        text = model.PACKAGE_FILE.read_text()
        pattern = r"(localparam\s+int\s+LANES\s*=\s*)\d+"
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "tlpchk_pkg.sv"
            path.write_text(re.sub(pattern, r"\g<1>3", text))
            self.assertEqual(model.package_lanes(path), 3)
            path.write_text(re.sub(pattern, r"\g<1>7", text))
            self.assertRaises(RuntimeError, model.package_lanes, path)
            path.write_text(re.sub(pattern, r"\g<1>", text))
            self.assertRaises(RuntimeError, model.package_lanes, path)

    def test_lanes_of_eight_drops(self):
        flit = []
        for index in range(8):
            flit += mrd32(MRD32_L1_TC1)
        checker = run([flit])
        lanes = [index % model.LANES for index in range(8)]
        self.assertEqual([report.lane for report in checker.reports], lanes)
        self.assertEqual([checker.log[entry][4] >> 5 & 0x7 for entry in range(8)], lanes)
        if model.LANES == 4:
            self.assertEqual(lanes, [0, 1, 2, 3, 0, 1, 2, 3])

    def test_drops_kept_while_log_has_room(self):
        checker = run([mrd32(MRD32_L1_TC1)] * 39)
        self.assertEqual(len(checker.reports), 39)
        self.assertEqual([report.lost for report in checker.reports], [0] * 39)
        self.assertEqual([report.index for report in checker.reports], list(range(39)))
        self.assertEqual(checker.lost_count, 0)
        self.assertEqual(checker.read_register(model.REG_LOG_WR), 39)

if __name__ == "__main__":
    unittest.main()
