#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Builds the testbench cases from the reference model
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tlpchk_model as model
from tlpchk_model import TLP_DWS, RECORD_DWS

# ----------------------------------------------------------------------------
# Limits of the testbench arrays
# ----------------------------------------------------------------------------

MAX_BEATS    = 4096
MAX_REPORTS  = 2048
MAX_LOG      = 256
META_WORDS   = 16
MAX_CARRY    = 50

TYPES = {
    "MRd32": 0x03,
    "MRd64": 0x20,
    "MWr32": 0x40,
    "MWr64": 0x60,
    "Cpl":   0x0A,
    "CplD":  0x4A,
    "Msg":   0x30,
    "MsgD":  0x70,
}
MEMORY_NAMES = ("MRd32", "MRd64", "MWr32", "MWr64")
PAYLOAD_NAMES = ("MWr32", "MWr64", "CplD", "MsgD")


# ----------------------------------------------------------------------------
# DW and TLP builders
# ----------------------------------------------------------------------------

def header_dw0(type_byte, length, tc=0, ohc=0, ts=0, attr=0):
    return (type_byte
            | (tc << 13) | (ohc << 8)
            | (ts << 21) | (attr << 18) | (((length >> 8) & 0x3) << 16)
            | ((length & 0xFF) << 24))


def nop_dw(rng=None):
    # Bytes 1 to 3 of a NOP are not looked at, so some NOPs carry noise there.
    return (rng.getrandbits(24) << 8) if rng else 0


def prefix_dw(rng, kind):
    high = rng.getrandbits(24) << 8
    low = rng.randrange(16)
    return high | (0x80 if kind == "L" else 0x90) | low


def build_tlp(rng, name, length=1, tc=0, ohc=0, ts=0, address=0,
              first_be=0xF, last_be=0xF, prefixes="", attr=None):
    """DWs of one TLP.  prefixes is a string over L, E and N (NOP)."""
    type_byte = TYPES[name]
    fields = model.HeaderFields.decode(header_dw0(type_byte, length, tc, ohc, ts))
    if attr is None:
        attr = rng.randrange(8)

    dws = []
    for kind in prefixes:
        dws.append(0 if kind == "N" else prefix_dw(rng, kind))

    header = [header_dw0(type_byte, length, tc, ohc, ts, attr)]
    header += [rng.getrandbits(32) for _ in range(fields.base_dws - 1)]
    if fields.is_memory_request:
        keep = ~((0xF << 16) | (0x3F << 26)) & 0xFFFFFFFF
        header[-1] = (header[-1] & keep) | (((address >> 6) & 0xF) << 16) | ((address & 0x3F) << 26)
    dws += header

    if ohc & 1:
        dws.append((rng.getrandbits(24)) | ((first_be | (last_be << 4)) << 24))
    if ohc & 2:
        dws.append(rng.getrandbits(32))
    if ohc & 4:
        dws += [rng.getrandbits(32), rng.getrandbits(32)]

    dws += [rng.getrandbits(32) for _ in range(fields.payload_dws + ts)]
    return dws


# ----------------------------------------------------------------------------
# Random TLPs for a configuration
# ----------------------------------------------------------------------------

class Config:
    def __init__(self, ctrl, tc_map):
        self.ctrl = ctrl
        self.tc_map = tc_map
        self.mps = model.mps_dws((ctrl >> 8) & 0x7)
        self.mapped = [t for t in range(8) if (tc_map >> t) & 1]
        self.unmapped = [t for t in range(8) if not (tc_map >> t) & 1]


def good_prefixes(rng):
    count = rng.choice((1, 1, 2, 2, 3, 4))
    locals_first = rng.randrange(count + 1)
    return "L" * locals_first + "E" * (count - locals_first)


def bad_prefixes(rng):
    form = rng.randrange(3)
    if form == 0:
        count = rng.choice((5, 5, 6))
        split = rng.randrange(count + 1)
        return "L" * split + "E" * (count - split)
    if form == 1:
        run = list(good_prefixes(rng))
        run.insert(rng.randrange(1, len(run) + 1), "N")
        return "".join(run)
    return "L" * rng.randrange(2) + "E" + "L" + "E" * rng.randrange(2)


def random_tlp(rng, config, bad=False, small=False):
    """A TLP that passes under config, or fails at least one rule if bad."""
    name = rng.choice(tuple(TYPES))
    faults = set()
    if bad:
        faults.add(rng.choice(("length", "be", "4kb", "tc", "prefix", "tc", "4kb")))
        if rng.random() < 0.15:
            faults.add(rng.choice(("length", "be", "4kb", "tc")))
    if "length" in faults:
        name = rng.choice(PAYLOAD_NAMES)
    if faults & {"be", "4kb"}:
        name = rng.choice(MEMORY_NAMES if "length" not in faults else ("MWr32", "MWr64"))

    limit = 8 if small else 32
    length = rng.randint(1, min(limit, config.mps))
    if name in ("MRd32", "MRd64") and not small and rng.random() < 0.3:
        length = rng.randint(1, 1024) % 1024
    if "length" in faults:
        length = config.mps + rng.randint(1, 8)
    if name in ("Cpl", "Msg"):
        length = rng.randrange(1024)
    if "4kb" in faults and length == 1:
        length = 2
    length_dws = length or 1024

    tc = rng.choice(config.unmapped if "tc" in faults else config.mapped)

    address = 0
    if name in MEMORY_NAMES:
        if "4kb" in faults:
            address = rng.randint(max(1, 1025 - length_dws), 1023)
        else:
            address = rng.randint(0, 1024 - length_dws)

    ohc = 0
    first_be = last_be = 0xF
    if rng.random() < 0.25 or "be" in faults:
        ohc = rng.choice((1, 1, 3, 5, 7, 9, 17))
        if rng.random() < 0.3 and "be" not in faults:
            ohc = rng.choice((2, 4, 6, 8, 16))
    if name in MEMORY_NAMES and ohc & 1:
        first_be = rng.randint(1, 15)
        last_be = 0 if length == 1 else rng.randint(1, 15)
        if "be" in faults:
            if length == 1:
                last_be = rng.randint(1, 15)
            elif rng.random() < 0.5:
                first_be = 0
            else:
                last_be = 0
    elif ohc & 1:
        first_be = rng.randrange(16)
        last_be = rng.randrange(16)

    ts = rng.randint(1, 7) if rng.random() < 0.15 and not small else 0

    prefixes = ""
    if "prefix" in faults:
        prefixes = bad_prefixes(rng)
    elif rng.random() < 0.15:
        prefixes = good_prefixes(rng)

    return build_tlp(rng, name, length=length, tc=tc, ohc=ohc, ts=ts, address=address,
                     first_be=first_be, last_be=last_be, prefixes=prefixes)


def header_offset(dws):
    return next(i for i, dw in enumerate(dws) if model.classify(dw) == model.HEADER)


# ----------------------------------------------------------------------------
# TLP stream
# ----------------------------------------------------------------------------

class Stream:
    def __init__(self):
        self.dws = []
        self.last_start_flit = -1
        self.expected = {}

    @property
    def length(self):
        return len(self.dws)

    @property
    def flit(self):
        return self.length // TLP_DWS

    @property
    def flit_end(self):
        return (self.flit + 1) * TLP_DWS

    def nops(self, count, rng=None):
        self.dws += [nop_dw(rng) for _ in range(count)]

    def add(self, dws, code=None):
        """Appends a TLP; code is its expected error code when known."""
        self.last_start_flit = self.length // TLP_DWS
        if code is not None:
            self.expected[self.length] = code
        self.dws += dws

    def new_flit(self):
        """Move to a flit in which no TLP starts yet."""
        if self.length % TLP_DWS and self.last_start_flit == self.flit:
            self.nops(self.flit_end - self.length)

    def pad(self):
        if self.length % TLP_DWS:
            self.nops(self.flit_end - self.length)

    def flits(self):
        assert self.length % TLP_DWS == 0
        return [self.dws[i:i + TLP_DWS] for i in range(0, self.length, TLP_DWS)]


def ordinary_flit(stream, rng, config, bad=False, cross=True, final=False, max_carry=MAX_CARRY,
                  alternate=False, bad_first=False, most=4):
    """Adds one flit with one to most TLP starts; the last TLP may cross."""
    flit_end = stream.flit_end
    count = 4 if alternate else rng.randint(1, most)
    bad_index = rng.randrange(count) if bad else None
    if final or bad_first:
        bad_index = 0 if bad else None
    style = rng.choice(("free", "free", "free", "record", "prefix", "header")) if cross else "free"

    for index in range(count):
        last = index == count - 1
        placed = False
        for attempt in range(60):
            bad_here = index == bad_index
            tlp = random_tlp(rng, config, bad=bad_here, small=alternate or attempt > 30)
            size = len(tlp)
            room = flit_end - stream.length
            if alternate:
                gap = 1
            else:
                gap = rng.choice((0, 0, 0, 0, 1, 1, 2, 3, rng.randint(4, 10)))
            if last and style != "free" and attempt < 40:
                header = header_offset(tlp)
                if style == "record":
                    offset = rng.randint(1, RECORD_DWS - 1)
                elif style == "prefix":
                    if header == 0:
                        continue
                    offset = rng.randint(1, header)
                else:
                    offset = header + rng.randint(1, 3)
                gap = room - offset
                if gap < 0:
                    continue
            start = stream.length + gap
            end = start + size
            if start >= flit_end:
                continue
            if final and start + RECORD_DWS > flit_end:
                continue
            if last:
                if alternate and end + 1 > flit_end:
                    continue
                if not cross and end > flit_end:
                    continue
                if end - flit_end > max_carry:
                    continue
            elif end + (count - index - 1) * (2 if alternate else 1) > flit_end:
                continue
            stream.nops(gap)
            stream.add(tlp, code=-1 if bad_here else 0)
            placed = True
            break
        if not placed:
            if index == 0:
                raise RuntimeError("no TLP fits in flit %d" % stream.flit)
            break
    if stream.length < flit_end:
        stream.nops(flit_end - stream.length)


def dense_flit(stream, rng, config):
    assert stream.length % TLP_DWS == 0
    nop_places = rng.sample(range(21), 2)
    for item in range(21):
        if item in nop_places:
            stream.nops(1)
            continue
        length = rng.randint(1, 32)
        stream.add(build_tlp(rng, "MRd32", length=length, tc=rng.choice(config.mapped),
                             address=rng.randint(0, 1024 - length)), code=0)
    assert stream.length % TLP_DWS == 0


def counted_flit(stream, rng, config, count, bad=False, final=False, max_carry=20):
    """Adds one flit in which exactly count TLPs start; the last may cross."""
    flit_end = stream.flit_end
    bad_index = rng.randrange(count) if bad else None
    for index in range(count):
        last = index == count - 1
        for attempt in range(400):
            tlp = random_tlp(rng, config, bad=index == bad_index, small=attempt > 10)
            gap = rng.choice((0, 0, 0, 1, 2))
            if last and not final and attempt % 2 == 0:
                gap = max(gap, flit_end - rng.randint(1, RECORD_DWS) - stream.length)
            start = stream.length + gap
            end = start + len(tlp)
            if last:
                fits = start < flit_end and end - flit_end <= (0 if final else max_carry)
            else:
                fits = end + 3 * (count - index - 1) <= flit_end
            if fits:
                stream.nops(gap)
                stream.add(tlp, code=-1 if index == bad_index else 0)
                break
        else:
            raise RuntimeError("no TLP %d of %d fits in flit %d" % (index, count, stream.flit))
    if stream.length < flit_end:
        stream.nops(flit_end - stream.length)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

WORKLOAD = Config(0x0000001F, 0x03)


def workload_stream(seed, flits, bad_rate=0.25, alternate_every=20, most=4, config=WORKLOAD):
    rng = random.Random(seed)
    stream = Stream()
    for flit in range(flits):
        final = flit == flits - 1
        alternate = flit % alternate_every == 3 and not final and most >= 4
        cross = not final and flit % alternate_every != 2
        bad = rng.random() < bad_rate
        max_carry = 30 if flit == flits - 2 else MAX_CARRY
        ordinary_flit(stream, rng, config, bad=bad, cross=cross, final=final,
                      max_carry=max_carry, alternate=alternate, most=most)
    return stream


def logfull_stream(seed, flits):
    rng = random.Random(seed)
    stream = Stream()
    for flit in range(flits):
        final = flit == flits - 1
        max_carry = 30 if flit == flits - 2 else MAX_CARRY
        ordinary_flit(stream, rng, WORKLOAD, bad=True, cross=not final, final=final,
                      max_carry=max_carry, bad_first=True)
    return stream


DENSE_PLAN = [("dense", 1), ("ordinary", 40), ("dense", 2), ("ordinary", 40), ("dense", 3),
              ("ordinary", 60)]
DRAIN_PLAN = [("ordinary", 12), ("dense", 6), ("ordinary", 480)]


def dense_stream(seed, plan=DENSE_PLAN, most=4):
    rng = random.Random(seed)
    stream = Stream()
    for part, (kind, count) in enumerate(plan):
        for flit in range(count):
            if kind == "dense":
                dense_flit(stream, rng, WORKLOAD)
                continue
            final = part == len(plan) - 1 and flit == count - 1
            before_dense = part + 1 < len(plan) and flit == count - 1
            bad = rng.random() < 0.25
            max_carry = 30 if (part == len(plan) - 1 and flit == count - 2) else MAX_CARRY
            ordinary_flit(stream, rng, WORKLOAD, bad=bad, cross=not (final or before_dense),
                          final=final, max_carry=max_carry, most=most)
    return stream


FOUR_THREE = (4, 3, 4, 3, 4, 4, 3, 3)


def counted_stream(seed, flits, pattern, bad_rate=0.2):
    """Flits with the number of TLP starts taken in turn from pattern."""
    rng = random.Random(seed)
    stream = Stream()
    for flit in range(flits):
        counted_flit(stream, rng, WORKLOAD, pattern[flit % len(pattern)],
                     bad=rng.random() < bad_rate, final=flit == flits - 1)
    return stream


# Header DW0 TC bits that the testbench inverts in the decoy beat 0
DECOY_TC = 0x7 << 13


def discard_stream(seed, pairs, config=WORKLOAD):
    """Flit pairs whose first flit ends in a prefix run and second opens with its header DW0.

    The TC of that header is 0, 1, 6 or 7, so with TC 0 and 1 mapped the
    inverted TC of the decoy always turns the verdict.
    """
    rng = random.Random(seed)
    stream = Stream()
    for _ in range(pairs):
        prefixes = good_prefixes(rng)
        fill_exact(stream, rng, config, TLP_DWS - len(prefixes))
        name = rng.choice(tuple(TYPES))
        length = rng.randint(1, 16)
        tc = rng.choice((0, 1, 6, 7))
        address = rng.randint(0, 1024 - length) if name in MEMORY_NAMES else 0
        stream.add(build_tlp(rng, name, length=length, tc=tc, address=address,
                             ohc=rng.choice((0, 0, 1, 2)), first_be=0xF,
                             last_be=0 if length == 1 else 0xF, prefixes=prefixes),
                   code=0 if (config.tc_map >> tc) & 1 else 0x08)
        fill_exact(stream, rng, config, stream.flit_end - stream.length)
    return stream


RULES = Config(0x0000011F, 0x0F)


def rules_items(rng):
    """Directed TLPs as (expected code with every rule on, type, fields)."""
    items = []

    def item(code, name, **fields):
        items.append((code, name, fields))

    # length, MPS 64 DWs
    item(0x00, "MWr32", length=64)
    item(0x01, "MWr32", length=65)
    item(0x00, "MWr64", length=64, address=960)
    item(0x01, "MWr64", length=65)
    item(0x00, "CplD", length=64)
    item(0x01, "CplD", length=65)
    item(0x00, "MsgD", length=64)
    item(0x01, "MsgD", length=65)
    item(0x00, "MRd32", length=65)
    item(0x00, "MRd64", length=0)
    item(0x00, "Cpl", length=1000)
    item(0x00, "Msg", length=0)
    item(0x01, "MWr64", length=0)
    item(0x00, "MWr32", length=1)

    # byte enables
    item(0x00, "MWr32", length=1, ohc=1, first_be=0xF, last_be=0x0)
    item(0x00, "MWr32", length=1, ohc=1, first_be=0x0, last_be=0x0)
    item(0x02, "MWr32", length=1, ohc=1, first_be=0xF, last_be=0x1)
    item(0x02, "MRd32", length=1, ohc=1, first_be=0x1, last_be=0x8)
    item(0x00, "MRd64", length=2, ohc=1, first_be=0xF, last_be=0xF)
    item(0x02, "MRd64", length=2, ohc=1, first_be=0x0, last_be=0xF)
    item(0x02, "MRd32", length=2, ohc=1, first_be=0xF, last_be=0x0)
    item(0x00, "MWr64", length=16, ohc=1, first_be=0x1, last_be=0x8)
    item(0x02, "MWr64", length=16, ohc=1, first_be=0x0, last_be=0x0)
    item(0x00, "MRd32", length=0, ohc=1, first_be=0xF, last_be=0xF)
    item(0x02, "MRd32", length=0, ohc=1, first_be=0x0, last_be=0xF)
    item(0x00, "MWr32", length=2, ohc=0, first_be=0x0, last_be=0x0)
    item(0x00, "MWr32", length=3, ohc=6)
    item(0x02, "MWr32", length=3, ohc=7, first_be=0x3, last_be=0x0)
    item(0x00, "MWr64", length=4, ohc=7, first_be=0x3, last_be=0xC)
    item(0x00, "MRd64", length=4, ohc=24)
    item(0x02, "MRd64", length=4, ohc=25, first_be=0x0, last_be=0xF)
    item(0x00, "CplD", length=2, ohc=1, first_be=0x0, last_be=0x0)
    item(0x00, "Msg", length=1, ohc=1, first_be=0xF, last_be=0xF)

    # 4 KB boundary
    item(0x00, "MRd32", length=24, address=1000)
    item(0x04, "MRd32", length=25, address=1000)
    item(0x00, "MRd32", length=1, address=1023)
    item(0x04, "MRd32", length=2, address=1023)
    item(0x00, "MWr64", length=64, address=960)
    item(0x04, "MWr64", length=64, address=961)
    item(0x00, "MRd64", length=0, address=0)
    item(0x04, "MRd64", length=0, address=1)
    item(0x00, "MWr32", length=4, address=1020, ohc=1, first_be=0xF, last_be=0xF)
    item(0x04, "MWr32", length=5, address=1020, ohc=1, first_be=0xF, last_be=0xF)
    item(0x00, "CplD", length=32)

    # traffic class, TC_MAP 0x0F
    for tc in range(8):
        item(0x08 if tc > 3 else 0x00, rng.choice(("MRd32", "MWr64", "Cpl", "MsgD")),
             length=4, tc=tc)

    # prefix runs
    item(0x00, "MRd32", length=1, prefixes="L")
    item(0x00, "MRd32", length=1, prefixes="E")
    item(0x00, "MRd32", length=1, prefixes="LE")
    item(0x00, "MWr64", length=8, prefixes="LLEE")
    item(0x00, "MWr64", length=8, prefixes="LLLL")
    item(0x10, "MWr64", length=8, prefixes="LLEEE")
    item(0x10, "MRd64", length=8, prefixes="LLLLL")
    item(0x10, "Cpl", length=8, prefixes="EEEEE")
    item(0x10, "MRd32", length=8, prefixes="LNEE")
    item(0x10, "MRd32", length=8, prefixes="LEN")
    item(0x10, "MRd32", length=8, prefixes="EN")
    item(0x10, "MRd32", length=8, prefixes="EL")
    item(0x10, "MRd32", length=8, prefixes="LELE")
    item(0x10, "MRd32", length=8, prefixes="EEL")
    item(0x10, "MRd64", length=8, prefixes="LLLLEEEE")
    item(0x10, "MRd64", length=8, prefixes="LLLLLLLLLLLLLL")

    # header at offset P with another rule failing
    item(0x08, "MWr64", length=8, tc=5, prefixes="LLEE")
    item(0x02, "MRd32", length=2, ohc=1, first_be=0xF, last_be=0x0, prefixes="LEE")
    item(0x04, "MRd64", length=30, address=1000, prefixes="E")

    # combinations
    item(0x0D, "MWr32", length=65, address=1000, tc=5)
    item(0x0E, "MRd64", length=40, address=1000, tc=6, ohc=1, first_be=0x0, last_be=0xF)
    item(0x0F, "MWr64", length=0, address=5, tc=4, ohc=1, first_be=0xF, last_be=0x0)
    item(0x10, "MWr32", length=70, address=1000, tc=4, prefixes="LLEEE")
    item(0x10, "MRd32", length=2, ohc=1, first_be=0x0, last_be=0x0, tc=7, prefixes="EL")
    item(0x09, "CplD", length=65, tc=7)
    item(0x0A, "MRd32", length=1, ohc=1, first_be=0xF, last_be=0xF, tc=4)
    item(0x02, "MRd32", length=1, address=1023, ohc=1, first_be=0xF, last_be=0xF,
         prefixes="LE")
    return items


def rules_stream(seed, rounds=3):
    rng = random.Random(seed)
    stream = Stream()
    items = rules_items(rng)
    for round_number in range(rounds):
        for number, (code, name, fields) in enumerate(items):
            stream.new_flit()

            # Zero to five short fillers put the directed TLP at that number in
            # its flit, and each round moves it by two, so that with three lanes
            # every item meets every lane. The fillers pass under both rule
            # masks, so each flit holds one drop at most.
            fillers = (number + 2 * round_number) % 6
            if stream.flit_end - stream.length < 5 * fillers + 16:
                stream.pad()
            for _ in range(fillers):
                stream.nops(rng.randint(0, 1), rng)
                stream.add(build_tlp(rng, rng.choice(("MRd32", "MRd64", "Cpl")),
                                     length=rng.randint(1, 8)), code=0)

            room = stream.flit_end - stream.length
            gap = 0
            if number % 5 == 4:
                gap = max(0, room - rng.randint(1, RECORD_DWS - 1))
            elif room > 4:
                gap = rng.randint(0, 2)
            stream.nops(gap, rng)
            stream.add(build_tlp(rng, name, **fields), code=code)

    stream.new_flit()
    stream.pad()
    stream.nops(TLP_DWS)
    return stream


SPANNING = Config(0x0000051F, 0x03)
MPS128   = Config(0x0000021F, 0x03)
MPS512   = Config(0x0000041F, 0x03)


def fill_exact(stream, rng, config, count):
    """Back-to-back passing TLPs that cover exactly count DWs."""
    while count:
        if count < 3:
            stream.nops(count)
            return
        if count <= 12:
            if count < 5:
                stream.add(build_tlp(rng, "MRd64" if count == 4 else "MRd32",
                                     length=rng.randint(1, 16), tc=rng.choice(config.mapped)),
                           code=0)
            else:
                stream.add(build_tlp(rng, "MWr64", length=count - 4,
                                     tc=rng.choice(config.mapped)), code=0)
            return
        tlp = random_tlp(rng, config, small=True)
        if len(tlp) <= count - 3 or len(tlp) == count:
            stream.add(tlp, code=0)
            count -= len(tlp)


def spanning_stream(seed):
    rng = random.Random(seed)
    config = SPANNING
    stream = Stream()

    def write(code, length, address=0, tc=0, name=None, **extra):
        name = name or rng.choice(("MWr32", "MWr64"))
        stream.add(build_tlp(rng, name, length=length, address=address, tc=tc, **extra),
                   code=code)

    # 512-byte writes, back to back
    for _ in range(12):
        write(0, 128, address=rng.randint(0, 1024 - 128), tc=rng.choice(config.mapped))

    # 4 KB write starting at DW 10 of a flit
    stream.pad()
    fill_exact(stream, rng, config, 10)
    write(0, 0, name="MWr64")

    # 4 KB writes, back to back, one of them the longest TLP
    write(0, 0)
    write(0, 0, name="MWr64", ohc=7, ts=7, first_be=0x1, last_be=0x8, prefixes="LLEE")
    write(0, 0, tc=1)
    write(0x04, 0, address=1, ohc=1, first_be=0xF, last_be=0xF)
    write(0, 128)
    write(0x08, 0, tc=2)
    write(0, 128, address=1024 - 128)

    # starts at each offset 48 to 58, so headers and prefix runs cross the boundary
    shapes = ("", "L", "LE", "LLE", "LLEE", "EE")
    for offset in range(48, 59):
        for shape in shapes:
            stream.new_flit()
            if stream.length % TLP_DWS > offset:
                stream.pad()
            fill_exact(stream, rng, config, offset - stream.length % TLP_DWS)
            name = rng.choice(tuple(TYPES))
            length = rng.randint(1, 24)
            stream.add(build_tlp(rng, name, length=length, address=rng.randint(0, 1024 - length),
                                 ohc=rng.choice((0, 0, 1, 7)), first_be=0xF,
                                 last_be=0 if length == 1 else 0xF,
                                 ts=rng.choice((0, 0, 3)), prefixes=shape), code=0)
            for _ in range(rng.randint(1, 3)):
                stream.add(random_tlp(rng, config, small=True), code=0)

    # starts at slots 18 to 26 of beat 1 with every prefix count and OHC
    late_slots = range(model.BEAT_DWS + 18, TLP_DWS)
    for offset in late_slots:
        for prefix_count in range(5):
            for ohc in range(8):
                stream.new_flit()
                if stream.length % TLP_DWS > offset:
                    stream.pad()
                fill_exact(stream, rng, config, offset - stream.length % TLP_DWS)
                name = rng.choice(("MRd32", "MRd64", "MWr32", "MWr64", "CplD", "MsgD"))
                length = rng.randint(1, 24)
                locals_first = rng.randint(0, prefix_count)
                stream.add(build_tlp(rng, name, length=length, address=rng.randint(0, 1024 - length),
                                     tc=rng.choice(config.mapped), ohc=ohc, first_be=0xF,
                                     last_be=0 if length == 1 else 0xF, ts=rng.choice((0, 0, 2)),
                                     prefixes="L" * locals_first + "E" * (prefix_count - locals_first)),
                           code=0)

    # 4 KB writes from each of those slots, every other one over a 4 KB boundary
    for offset in late_slots:
        stream.new_flit()
        if stream.length % TLP_DWS > offset:
            stream.pad()
        fill_exact(stream, rng, config, offset - stream.length % TLP_DWS)
        over = offset % 2
        write(0x04 if over else 0, 0, address=over, name="MWr32" if offset % 3 else "MWr64",
              ohc=offset % 8, prefixes="E" * (offset % 5))

    # long writes back to back, dropped ones included
    write(0x04, 0, address=2)
    write(0x08, 128, tc=2)
    write(0, 0)
    write(0x10, 128, prefixes="EL")
    write(0, 0, tc=1)

    stream.new_flit()
    stream.pad()
    stream.nops(TLP_DWS)
    return stream


# Last TLPs of a flit, by offset: (start DW, type, fields).  The first group is
# judged on DWs up to DW 58, and the second needs DWs of the next flit.
LATE_IN_FLIT = [
    (56, "MRd32", {}),
    (56, "MWr32", {"length": 6}),
    (55, "MRd32", {"ohc": 1}),
    (55, "MRd64", {}),
    (53, "MRd64", {"ohc": 2, "prefixes": "E"}),
    (54, "MRd32", {"prefixes": "LE"}),
    (51, "MRd32", {"prefixes": "LLLEE"}),
    (51, "Cpl", {"prefixes": "LLLLLLLLL"}),
    (53, "MRd32", {"ohc": 5}),
    (54, "MRd32", {"prefixes": "LN"}),
]
LATE_ACROSS = [
    (56, "MRd64", {}),
    (56, "MRd32", {"ohc": 1}),
    (52, "MRd32", {"prefixes": "LLLLL"}),
    (56, "MRd32", {"prefixes": "LEE"}),
    (57, "MWr32", {"length": 3}),
    (53, "MRd32", {"ohc": 5, "prefixes": "LLEE"}),
]


def fill_few(stream, rng, config, count):
    """Passing writes of up to 36 DWs that cover exactly count DWs."""
    while count >= 5:
        take = count if count <= 36 else min(36, count - 5)
        stream.add(build_tlp(rng, "MWr64", length=take - 4, tc=rng.choice(config.mapped)), code=0)
        count -= take
    if count >= 3:
        stream.add(build_tlp(rng, "MRd64" if count == 4 else "MRd32", length=1,
                             tc=rng.choice(config.mapped)), code=0)
    else:
        stream.nops(count)


def late_stream(seed, config):
    """Flits whose last TLP starts late, for isolated flits."""
    rng = random.Random(seed)
    stream = Stream()
    shapes = LATE_IN_FLIT + LATE_ACROSS
    for round_number in range(3):
        for number, (offset, name, fields) in enumerate(shapes):
            stream.new_flit()
            stream.pad()
            fill_few(stream, rng, config, offset - rng.randint(0, 1) * (round_number % 2))
            length = fields.get("length", rng.randint(1, 4))
            address = rng.randint(0, 1024 - length) if name in MEMORY_NAMES else 0
            dropped = (round_number + number) % 2 == 0
            tc = rng.choice(config.unmapped if dropped else config.mapped)
            extra = {key: value for key, value in fields.items() if key != "length"}
            tlp = build_tlp(rng, name, length=length, tc=tc, address=address,
                            first_be=0xF, last_be=0 if length == 1 else 0xF, **extra)
            prefix_fault = "prefixes" in fields and model.prefix_run_fails(
                [0 if kind == "N" else 0x80 | (kind == "E") << 4 for kind in fields["prefixes"]])
            stream.add(tlp, code=0x10 if prefix_fault else (0x08 if dropped else 0))
            for _ in range(rng.randint(0, 2)):
                stream.add(random_tlp(rng, config, small=True), code=0)
    stream.new_flit()
    stream.pad()
    stream.nops(TLP_DWS)
    return stream


def mps_stream(seed, config):
    """Payload TLPs one DW under, at and over the maximum payload size."""
    rng = random.Random(seed)
    stream = Stream()
    for name in PAYLOAD_NAMES:
        for length in (config.mps - 1, config.mps, config.mps + 1):
            stream.new_flit()
            stream.nops(rng.randint(0, 20), rng)
            address = rng.randint(0, 1024 - length) if name in MEMORY_NAMES else 0
            code = 0x01 if length > config.mps else 0
            stream.add(build_tlp(rng, name, length=length % 1024, address=address,
                                 tc=rng.choice(config.mapped)), code=code)
    stream.new_flit()
    stream.pad()
    stream.nops(TLP_DWS)
    return stream


def short_tlp(rng, config, bad=False):
    """A TLP of three to seven DWs, so that a flit holds many of them."""
    name = rng.choice(("MRd32", "MRd32", "MRd64", "Cpl", "Msg", "MWr32", "CplD"))
    length = rng.randint(1, 2) if name in PAYLOAD_NAMES else rng.choice((0, 1, 2, 255, 1023))
    tc = rng.choice(config.mapped)
    address = 0
    if name in MEMORY_NAMES:
        address = rng.randint(0, 1024 - (length or 1024))
    if bad:
        if name in MEMORY_NAMES and length != 1 and rng.random() < 0.5:
            address = rng.randint(1025 - (length or 1024), 1023)
        else:
            tc = rng.choice(config.unmapped)
    prefixes = rng.choice(("", "", "", "", "", "L", "E", "LE"))
    ohc = rng.choice((0, 0, 0, 0, 1, 2))
    return build_tlp(rng, name, length=length, tc=tc, address=address, ohc=ohc,
                     first_be=0xF, last_be=0 if length == 1 else 0xF, prefixes=prefixes)


def packed_stream(seed, flits, config):
    """Flits of 5 to 14 short TLPs, with NOP gaps and a last TLP that may cross."""
    rng = random.Random(seed)
    stream = Stream()
    for flit in range(flits):
        final = flit == flits - 1
        flit_end = stream.flit_end
        count = rng.randint(5, 14)
        bad_index = rng.randrange(count) if rng.random() < 0.4 else None
        for index in range(count):
            tlp = short_tlp(rng, config, bad=index == bad_index)
            gap = rng.choice((0, 0, 0, 1, 2))
            end = stream.length + gap + len(tlp)
            limit = flit_end - RECORD_DWS if final else flit_end + 6
            if stream.length + gap >= flit_end or end > limit:
                break
            stream.nops(gap, rng)
            stream.add(tlp, code=-1 if index == bad_index else 0)
        if stream.length < flit_end:
            stream.nops(flit_end - stream.length)
    stream.nops(TLP_DWS)
    return stream


def span_tlp(stream, rng, config, end, least=3):
    """NOPs, then one passing TLP of least to 35 DWs that ends at end - 1."""
    room = end - stream.length
    size = rng.randint(max(least, 3), min(room, 35))
    stream.nops(room - size, rng)
    if size == 3:
        tlp = build_tlp(rng, "MRd32", length=rng.randint(1, 64), tc=rng.choice(config.mapped))
    else:
        tlp = build_tlp(rng, "MWr32", length=size - 3, tc=rng.choice(config.mapped))
    stream.add(tlp, code=0)


def walk_stream(seed, config, lanes):
    """One flit for each pair of search positions (e, p) that ends a walk.

    The walk of a flit ends in the cycle whose last hop but one is at e and
    whose last hop is at p, where the TLP found from p is the last of the
    flit. Each flit starts with the DWs that the previous flit carries, zero
    to eight of them, then holds LANES - 2 TLPs up to e, one TLP up to p and
    from p a TLP that crosses into the next flit, or ends on DW 58 in every
    ninth flit.
    """
    rng = random.Random(seed)
    stream = Stream()
    leading = lanes - 2
    # p falls within each e, and a pair whose crossing TLP must carry more DWs
    # than the next flit has before its e is left out
    pairs = [(e, p) for e in range(3 * leading, 56) for p in range(TLP_DWS - 1, e + 2, -1)]
    pairs = [pair for pair, after in zip(pairs, pairs[1:] + [(TLP_DWS, 0)])
             if pair[1] - 56 <= after[0] - 3 * leading]
    carried = 0
    for number, (e, p) in enumerate(pairs):
        base = stream.length - carried
        following = pairs[number + 1][0] if number + 1 < len(pairs) else TLP_DWS
        carry = 0 if number % 9 == 8 else 1 + number % 8
        carry = max(min(carry, following - 3 * leading), p - 56, 0)
        for index in range(leading):
            left = leading - index - 1
            end = rng.randint(stream.length - base + 3, e - 3 * left) if left else e
            span_tlp(stream, rng, config, base + end)
        span_tlp(stream, rng, config, base + p)
        span_tlp(stream, rng, config, base + TLP_DWS + carry, least=carry + 1)
        carried = carry
    stream.pad()
    stream.nops(TLP_DWS)
    return stream


def early_stream(seed, config, lanes):
    """Flits whose first walk cycle must not end the walk.

    Each flit starts with the DWs that the previous flit carries (zero to
    eight), then holds LANES - 2 TLPs up to position e, two TLPs of three
    DWs and from there a TLP that crosses into the next flit, for every e
    from 3 (LANES - 2) to 52 after each head that leaves room.
    """
    rng = random.Random(seed)
    stream = Stream()
    leading = lanes - 2
    flits = [(head, e) for e in range(3 * leading, 53) for head in range(9)
             if e - head >= 3 * leading]
    carried = 0
    for number, (_, e) in enumerate(flits):
        base = stream.length - carried
        following = flits[number + 1] if number + 1 < len(flits) else (0, TLP_DWS)
        carry = max(following[0], e - 50)
        if following[1] - carry < 3 * leading:
            carry = 0 if e <= 50 else e - 50
        for index in range(leading):
            left = leading - index - 1
            end = rng.randint(stream.length - base + 3, e - 3 * left) if left else e
            span_tlp(stream, rng, config, base + end)
        for step in (3, 6):
            span_tlp(stream, rng, config, base + e + step)
        span_tlp(stream, rng, config, base + TLP_DWS + carry, least=carry + 1)
        carried = carry
    stream.pad()
    stream.nops(TLP_DWS)
    return stream


# ----------------------------------------------------------------------------
# Restart after a link reset
# ----------------------------------------------------------------------------

# The flits after the reset are judged with the reset values of CTRL and TC_MAP
RESTART = Config(model.CTRL_RESET, model.TC_MAP_RESET)

OPEN_START = 44


class Restart:
    """Two streams with a link reset between them."""

    def __init__(self, before, after):
        self.before = before
        self.after = after


def open_flit(stream, rng, config):
    """A flit that ends inside the longest TLP, which is cut off there.

    The 1,043-DW write starts at DW 44 and leaves 1,028 DWs for later flits,
    which sets the top bit of the carried count. Its record lies inside the
    flit, so the flit leaves egress without waiting for the next one. It is
    dropped for its length under every MPS below 4 KB.
    """
    assert stream.length % TLP_DWS == 0
    flit_end = stream.flit_end
    fill_few(stream, rng, config, OPEN_START)
    stream.add(build_tlp(rng, "MWr64", length=0, tc=rng.choice(config.mapped), ohc=7, ts=7,
                         first_be=0xF, last_be=0xF, prefixes="LLEE"), code=0x01)
    del stream.dws[flit_end:]


def restart_stream(seed, flits_before, flits_after):
    """Ordinary traffic that stops inside a TLP, then ordinary traffic after a reset."""
    rng = random.Random(seed)
    before = workload_stream(seed, flits_before)
    open_flit(before, rng, WORKLOAD)
    after = workload_stream(seed + 1, flits_after, config=RESTART)
    return Restart(before, after)


# ----------------------------------------------------------------------------
# Beats, model run and files
# ----------------------------------------------------------------------------

def beats_of(stream, rng):
    beats = []
    for flit_dws in stream.flits():
        value = 0
        for k, dw in enumerate(flit_dws):
            value |= dw << (32 * k)
        value |= rng.getrandbits(32 * 5) << (32 * TLP_DWS)
        beats.append((1, model.BEAT0_MASK, value & ((1 << 1024) - 1)))
        beats.append((0, model.BEAT1_MASK, value >> 1024))
    return beats


def run_model(beats, config):
    checker = model.TlpChecker()
    checker.write_register(model.REG_CTRL, config.ctrl)
    checker.write_register(model.REG_TC_MAP, config.tc_map)
    for flit_start, mask, data in beats:
        checker.beat(flit_start, mask, data)
    return checker


def write_lines(path, width, values):
    if not values:
        values = [0]
    path.write_text("".join("%0*x\n" % (width, value) for value in values))


def write_case(folder, beats, checker, config, parts=None, split=0):
    """Case files from one model run.

    For a case with a restart, parts hold the model runs on each side of the
    reset, whose counters add up to the case totals.
    """
    folder.mkdir(parents=True, exist_ok=True)
    parts = parts or [checker]

    ingress = [(start << 1152) | (mask << 1024) | data for start, mask, data in beats]
    egress = [(b.dw_valid << 1120) | (b.sop << 1088) | (b.eop << 1056) | (b.drop << 1024) | b.data
              for b in checker.egress]
    # The lane is left to the testbench, which takes the TLP number in its
    # flit modulo its own LANES, so that the cases hold for any lane count.
    errors = [(report.lost << 24) | (report.index << 16) | (report.tlp_index << 8) | report.code
              for report in checker.reports]
    stored = [record for record, report in zip(checker.records, checker.reports) if not report.lost]
    log = []
    for record in stored:
        words = list(record.entry)
        words[4] = (words[4] & 0x71F) | (record.index << 16)
        log.append(sum(word << (32 * i) for i, word in enumerate(words)))

    meta = [0] * META_WORDS
    meta[0] = len(ingress)
    meta[1] = len(egress)
    meta[2] = len(errors)
    meta[3] = len(log)
    meta[4] = config.ctrl
    meta[5] = config.tc_map
    meta[6] = sum(part.tlp_count for part in parts)
    meta[7] = sum(part.drop_count for part in parts)
    meta[8] = sum(part.frame_err_count for part in parts)
    meta[9] = split

    write_lines(folder / "ingress.hex", 290, ingress)
    write_lines(folder / "egress.hex", 288, egress)
    write_lines(folder / "errors.hex", 7, errors)
    write_lines(folder / "log.hex", 40, log)
    write_lines(folder / "meta.hex", 8, meta)
    return meta


# ----------------------------------------------------------------------------
# Case checks and figures
# ----------------------------------------------------------------------------

def starts_per_flit(checker, flits):
    counts = [0] * flits
    for tlp in checker.all_tlps:
        counts[tlp.flit] += 1
    return counts


def alternating_flits(checker, flits):
    """Flits that hold NOP, TLP, NOP, TLP, NOP, TLP, NOP, TLP, NOP run."""
    by_flit = {}
    for tlp in checker.all_tlps:
        by_flit.setdefault(tlp.flit, []).append(tlp)
    found = 0
    for flit, tlps in by_flit.items():
        base = flit * TLP_DWS
        if len(tlps) != 4 or tlps[0].start != base + 1 or tlps[-1].end >= base + TLP_DWS - 1:
            continue
        if all(b.start == a.end + 2 for a, b in zip(tlps, tlps[1:])):
            found += 1
    return found


def held_for_next(checker, tlp):
    length = model.judged_length(checker.stream[tlp.start:tlp.start + RECORD_DWS])
    return tlp.start % TLP_DWS + length > TLP_DWS


def figures(checker, flits):
    tlps = checker.all_tlps
    late = [t for t in tlps if t.start % TLP_DWS > TLP_DWS - RECORD_DWS]
    return {
        "crossing TLPs": sum(t.end // TLP_DWS != t.flit for t in tlps),
        "crossing records": sum(t.start % TLP_DWS > TLP_DWS - RECORD_DWS for t in tlps),
        "crossing prefix runs": sum(t.header // TLP_DWS != t.flit for t in tlps),
        "crossing header bases": sum(
            (t.header + model.HeaderFields.decode(checker.stream[t.header]).base_dws - 1)
            // TLP_DWS != t.header // TLP_DWS for t in tlps),
        "with prefixes": sum(t.prefix_count > 0 for t in tlps),
        "NOP-alternating flits": alternating_flits(checker, flits),
        "start offsets 48..58": len({t.start % TLP_DWS for t in tlps} & set(range(48, 59))),
        "4 KB writes at DW 10": sum(t.start % TLP_DWS == 10 and t.end - t.header > 1000
                                    for t in tlps),
        "longest TLP": max(t.end - t.start + 1 for t in tlps),
        "starts from DW 48 judged in their flit": sum(not held_for_next(checker, t) for t in late),
        "starts held for the next flit": sum(held_for_next(checker, t) for t in tlps),
    }


def check_case(name, stream, beats, checker, rule_enable, starts_range, open_end=False):
    """Limits of the testbench.

    With open_end, the last TLP must run past the last flit, as it does
    ahead of a restart.
    """
    problems = []
    flits = len(beats) // 2
    if len(beats) > MAX_BEATS:
        problems.append("%d ingress beats" % len(beats))
    if len(checker.egress) != len(beats):
        problems.append("%d egress beats for %d ingress beats" % (len(checker.egress), len(beats)))
    if checker.flits_waiting:
        problems.append("%d flits held at the end" % checker.flits_waiting)
    if len(checker.reports) > MAX_REPORTS:
        problems.append("%d reports" % len(checker.reports))
    if len(checker.log_entries()) > MAX_LOG:
        problems.append("%d log entries" % len(checker.log_entries()))
    if checker.seek_header:
        problems.append("stream ends before a header")
    elif open_end and checker.position <= flits * TLP_DWS:
        problems.append("stream ends between TLPs ahead of the reset")
    elif not open_end and checker.position > flits * TLP_DWS:
        problems.append("stream ends inside a TLP")
    if checker.frame_err_count:
        problems.append("frame errors")

    drops = [0] * flits
    for record in checker.records:
        drops[record.flit] += 1
    if max(drops) > 1:
        problems.append("a flit with %d drops" % max(drops))

    starts = starts_per_flit(checker, flits)
    if starts_range and not all(starts_range[0] <= count <= starts_range[1] for count in starts):
        problems.append("starts per flit %d..%d" % (min(starts), max(starts)))

    tlp_starts = {tlp.start: tlp for tlp in checker.all_tlps}
    if set(tlp_starts) != set(stream.expected):
        problems.append("model framing differs from the generated TLPs")
    for start, expected in stream.expected.items():
        tlp = tlp_starts.get(start)
        if tlp is None or not tlp.judged:
            continue
        if expected < 0 and not tlp.dropped:
            problems.append("TLP at %d passed, expected a drop" % start)
        if expected >= 0 and tlp.code != expected & rule_enable:
            problems.append("TLP at %d code %02x, expected %02x" % (
                start, tlp.code, expected & rule_enable))
    if problems:
        raise RuntimeError("case %s: %s" % (name, "; ".join(problems[:8])))


def decoy_beat(beat):
    flit_start, mask, data = beat
    return flit_start, mask, data ^ DECOY_TC


def check_decoys(name, beats, checker, config):
    """The decoy ahead of each second flit changes nothing, and a gather from it would.

    The testbench presents, ahead of beat 0 of every odd flit, that beat with
    the TC of DW 0 inverted, which the real beat 0 then discards.
    """
    decoys = [index for index in range(len(beats)) if index % 4 == 2]
    presented = []
    for index, beat in enumerate(beats):
        if index in decoys:
            presented.append(decoy_beat(beat))
        presented.append(beat)
    with_decoys = run_model(presented, config)
    for field in ("egress", "records", "reports"):
        if getattr(with_decoys, field) != getattr(checker, field):
            raise RuntimeError("case %s: %s differ with the decoys" % (name, field))
    if with_decoys.frame_err_count != len(decoys):
        raise RuntimeError("case %s: %d frame errors for %d decoys" % (
            name, with_decoys.frame_err_count, len(decoys)))

    taken = run_model([decoy_beat(beat) if index in decoys else beat
                       for index, beat in enumerate(beats)], config)
    changed = sum(a.code != b.code for a, b in zip(taken.all_tlps, checker.all_tlps))
    if changed != len(decoys):
        raise RuntimeError("case %s: decoys change %d verdicts, expected %d" % (
            name, changed, len(decoys)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def build_cases():
    """Case name, stream, configuration, seed of the DLP bytes, starts per flit."""
    ordinary = (1, 4)
    rules = rules_stream(202)
    return [
        ("workload",     workload_stream(101, 400),  WORKLOAD,                   1101, ordinary),
        ("rules",        rules,                      RULES,                      1202, None),
        ("rules_masked", rules,                      Config(0x00000115, 0x0F),   1202, None),
        ("dense",        dense_stream(303),          WORKLOAD,                   1303, (1, 19)),
        ("spanning",     spanning_stream(404),       SPANNING,                   1404, None),
        ("stalls",       workload_stream(505, 200),  WORKLOAD,                   1505, ordinary),
        ("reset_a",      workload_stream(606, 100),  WORKLOAD,                   1606, ordinary),
        ("reset_b",      restart_stream(707, 100, 20), WORKLOAD,                 1707, ordinary),
        ("logfull",      logfull_stream(808, 300),   WORKLOAD,                   1808, ordinary),
        ("frame",        workload_stream(909, 60),   WORKLOAD,                   1909, ordinary),
        ("late",         late_stream(1010, WORKLOAD), WORKLOAD,                  2010, None),
        ("drain",        dense_stream(1111, DRAIN_PLAN, 3), WORKLOAD,            2111, (1, 19)),
        ("packed",       packed_stream(1212, 120, WORKLOAD), WORKLOAD,           2212, None),
        ("sparse",       workload_stream(1313, 200, most=3), WORKLOAD,           2313, (1, 3)),
        ("walk",         walk_stream(1414, WORKLOAD, model.LANES), WORKLOAD,     2414, None),
        ("early",        early_stream(1717, WORKLOAD, model.LANES), WORKLOAD,    2717, None),
        ("mps128",       mps_stream(1515, MPS128),   MPS128,                     2515, None),
        ("mps512",       mps_stream(1616, MPS512),   MPS512,                     2616, None),
        ("four",         counted_stream(1818, 400, (4,)), WORKLOAD,              2818, (4, 4)),
        ("four_three",   counted_stream(1919, 160, FOUR_THREE), WORKLOAD,        2919, (3, 4)),
        ("discard",      discard_stream(2020, 24),   WORKLOAD,                   3020, None),
    ]


def run_restart(name, restart, config, rng, starts_range):
    """Model run through a link reset, checked against each part run alone.

    The reset must forget the TLP left open, so the run through it gives
    the outputs of the two parts, each from a reset block.
    """
    before = beats_of(restart.before, rng)
    after = beats_of(restart.after, rng)
    parts = []
    for stream, beats, part_config, open_end in ((restart.before, before, config, True),
                                                 (restart.after, after, RESTART, False)):
        part = run_model(beats, part_config)
        check_case(name, stream, beats, part, part_config.ctrl & 0x1F, starts_range, open_end)
        parts.append(part)

    checker = run_model(before, config)
    checker.reset()
    for flit_start, mask, data in after:
        checker.beat(flit_start, mask, data)
    for field in ("egress", "records", "reports"):
        if getattr(checker, field) != getattr(parts[0], field) + getattr(parts[1], field):
            raise RuntimeError("case %s: %s through the reset differ from the parts" % (name, field))
    return before, after, checker, parts


def print_figures(name, part, beats):
    flits = len(beats) // 2
    starts = starts_per_flit(part, flits)
    print("%-12s flits %4d  beats in/out %4d/%4d  reports %4d  log %3d  judged %5d  "
          "dropped %4d  lost %3d  starts a flit %d..%d" % (
              name, flits, len(beats), len(part.egress), len(part.reports), len(part.log_entries()),
              part.tlp_count, part.drop_count, part.lost_count, min(starts), max(starts)))
    print("%12s  %s" % ("", ", ".join("%s %d" % item for item in figures(part, flits).items())))


def main():
    parser = argparse.ArgumentParser(description="Writes tests/cases/<case>/*.hex")
    default_out = Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser.add_argument("--out", default=str(default_out), help="case folder")
    arguments = parser.parse_args()
    out = Path(arguments.out)

    for name, stream, config, data_seed, starts_range in build_cases():
        rng = random.Random(data_seed)
        if isinstance(stream, Restart):
            before, after, checker, parts = run_restart(name, stream, config, rng, starts_range)
            write_case(out / name, before + after, checker, config, parts, len(before))
            print_figures(name, parts[0], before)
            print_figures("  restarted", parts[1], after)
            continue

        beats = beats_of(stream, rng)
        checker = run_model(beats, config)
        check_case(name, stream, beats, checker, config.ctrl & 0x1F, starts_range)
        if name == "discard":
            check_decoys(name, beats, checker, config)
        write_case(out / name, beats, checker, config)
        print_figures(name, checker, beats)


if __name__ == "__main__":
    main()
