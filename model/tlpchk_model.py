# ============================================================================
# tlpchk_model.py
# Reference model of tlpchk port behaviour
# ============================================================================

import re
from dataclasses import dataclass
from pathlib import Path

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

PACKAGE_FILE = Path(__file__).resolve().parent.parent / "rtl" / "tlpchk_pkg.sv"


def package_lanes(path=PACKAGE_FILE):
    """LANES as the RTL package sets it, so that the model follows the RTL."""
    found = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", Path(path).read_text())
    if not found:
        raise RuntimeError("no LANES constant in %s" % path)
    lanes = int(found.group(1))
    if not 3 <= lanes <= 6:
        raise RuntimeError("LANES %d in %s is outside 3 to 6" % (lanes, path))
    return lanes


LANES        = package_lanes()
FLIT_DWS     = 64
TLP_DWS      = 59
BEAT_DWS     = 32
RECORD_DWS   = 12
LONG_RUN_DWS = 8
LOG_ENTRIES  = 256
POINTER_MOD  = 512

BEAT0_MASK   = (1 << 128) - 1
BEAT1_MASK   = (1 << 108) - 1
BEAT0_VALID  = (1 << 32) - 1
BEAT1_VALID  = (1 << (TLP_DWS - BEAT_DWS)) - 1

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

ID_VALUE        = 0x544C5043
CTRL_RESET      = 0x0000001F
TC_MAP_RESET    = 0x00000001

REG_ID          = 0x000
REG_CTRL        = 0x004
REG_TC_MAP      = 0x008
REG_STATUS      = 0x00C
REG_TLP_COUNT   = 0x010
REG_DROP_COUNT  = 0x014
REG_LOST_COUNT  = 0x018
REG_FRAME_ERR   = 0x01C
REG_OVERFLOW    = 0x020
REG_LOG_WR      = 0x024
REG_LOG_RD      = 0x028
REG_TIMESTAMP   = 0x02C
REG_BACKLOG     = 0x030
LOG_WINDOW      = 0x2000

STATUS_LOG_FULL     = 1 << 0
STATUS_LOG_NONEMPTY = 1 << 1
STATUS_OVERFLOW     = 1 << 2
STATUS_FRAME_ERR    = 1 << 3
STATUS_LOST         = 1 << 4

COUNTER_NAMES = {
    REG_TLP_COUNT:  "tlp_count",
    REG_DROP_COUNT: "drop_count",
    REG_LOST_COUNT: "lost_count",
    REG_FRAME_ERR:  "frame_err_count",
    REG_OVERFLOW:   "overflow_count",
}

# ----------------------------------------------------------------------------
# Error code bits
# ----------------------------------------------------------------------------

RULE_LENGTH = 1 << 0
RULE_BE     = 1 << 1
RULE_4KB    = 1 << 2
RULE_TC     = 1 << 3
RULE_PREFIX = 1 << 4

# ----------------------------------------------------------------------------
# DW classes and header fields
# ----------------------------------------------------------------------------

NOP            = "nop"
LOCAL_PREFIX   = "local"
END_END_PREFIX = "end-end"
HEADER         = "header"

MEMORY_REQUEST_TYPES = (0x03, 0x20, 0x40, 0x60)


def classify(dw):
    type_byte = dw & 0xFF
    if type_byte == 0x00:
        return NOP
    if 0x80 <= type_byte <= 0x8F:
        return LOCAL_PREFIX
    if 0x90 <= type_byte <= 0x9F:
        return END_END_PREFIX
    return HEADER


@dataclass(frozen=True)
class HeaderFields:
    type_byte: int
    tc: int
    ohc: int
    ts: int
    length: int

    @classmethod
    def decode(cls, dw0):
        return cls(
            type_byte=dw0 & 0xFF,
            tc=(dw0 >> 13) & 0x7,
            ohc=(dw0 >> 8) & 0x1F,
            ts=(dw0 >> 21) & 0x7,
            length=(((dw0 >> 16) & 0x3) << 8) | ((dw0 >> 24) & 0xFF),
        )

    @property
    def has_payload(self):
        return bool(self.type_byte & 0x40)

    @property
    def base_dws(self):
        return 4 if self.type_byte & 0x20 else 3

    @property
    def ohc_dws(self):
        return (self.ohc & 1) + ((self.ohc >> 1) & 1) + 2 * ((self.ohc >> 2) & 1)

    @property
    def length_dws(self):
        return self.length if self.length else 1024

    @property
    def payload_dws(self):
        return self.length_dws if self.has_payload else 0

    @property
    def size(self):
        return self.base_dws + self.ohc_dws + self.payload_dws + self.ts

    @property
    def is_memory_request(self):
        return self.type_byte in MEMORY_REQUEST_TYPES


def mps_dws(mps_code):
    return 32 << min(mps_code, 5)


def address_dw_index(address_dw):
    return (((address_dw >> 16) & 0xF) << 6) | ((address_dw >> 26) & 0x3F)


def byte_enables(ohc_a):
    be = (ohc_a >> 24) & 0xFF
    return be & 0xF, be >> 4


def prefix_run_fails(run):
    if len(run) > 4:
        return True
    seen_end_end = False
    for dw in run:
        kind = classify(dw)
        if kind == NOP:
            return True
        if kind == END_END_PREFIX:
            seen_end_end = True
        if kind == LOCAL_PREFIX and seen_end_end:
            return True
    return False


def prefix_count_seen(dws):
    """Index of the first header DW0 among dws, or None when there is none."""
    for index, dw in enumerate(dws):
        if classify(dw) == HEADER:
            return index
    return None


def judged_length(dws):
    """DWs from the start that the verdict rests on, or None while unknown.

    dws are the stream DWs from the start that have arrived so far. With P of
    4 or less the verdict needs the DWs up to the end of the OHC, and with a
    larger P the first eight DWs of the record.
    """
    prefix_count = prefix_count_seen(dws[:5])
    if prefix_count is None:
        return LONG_RUN_DWS if len(dws) >= 5 else None
    header = HeaderFields.decode(dws[prefix_count])
    return prefix_count + header.base_dws + header.ohc_dws


def judge_record(record, rule_enable, mps_code, tc_map):
    """Error code of a TLP from the DWs that judged_length() asks for."""
    prefix_count = prefix_count_seen(record[:5])

    # A failing prefix run clears rules 0 to 3 even when rule 4 itself is
    # disabled, because the header is then not at a trusted offset.
    if prefix_count is None or prefix_run_fails(record[:prefix_count]):
        return RULE_PREFIX if rule_enable & RULE_PREFIX else 0

    header = HeaderFields.decode(record[prefix_count])
    code = 0

    if header.has_payload and header.payload_dws > mps_dws(mps_code):
        code |= RULE_LENGTH

    if header.is_memory_request and header.ohc & 1:
        first_be, last_be = byte_enables(record[prefix_count + header.base_dws])
        if header.length == 1:
            bad = last_be != 0
        else:
            bad = first_be == 0 or last_be == 0
        if bad:
            code |= RULE_BE

    if header.is_memory_request:
        address = address_dw_index(record[prefix_count + header.base_dws - 1])
        if address + header.length_dws > 1024:
            code |= RULE_4KB

    if not (tc_map >> header.tc) & 1:
        code |= RULE_TC

    return code & rule_enable


def logged_header(record):
    """Log words 0 to 3 and the logged prefix count (7 when more than 7)."""
    prefix_count = prefix_count_seen(record[:5])
    if prefix_count is None:
        seen = prefix_count_seen(record[:LONG_RUN_DWS])
        return tuple(record[4:8]), 7 if seen is None else seen
    base_dws = HeaderFields.decode(record[prefix_count]).base_dws
    words = list(record[prefix_count:prefix_count + base_dws]) + [0] * (4 - base_dws)
    return tuple(words), prefix_count


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

@dataclass
class Tlp:
    start: int
    flit: int
    index: int
    header: int = None
    end: int = None
    code: int = None
    prefix_count: int = None

    @property
    def lane(self):
        return self.index % LANES

    @property
    def judged(self):
        return self.code is not None

    @property
    def dropped(self):
        return bool(self.code)


@dataclass
class EgressBeat:
    dw_valid: int
    sop: int
    eop: int
    drop: int
    data: int


@dataclass
class DropRecord:
    code: int
    lane: int
    prefix_count: int
    header_dws: tuple
    flit: int
    position: int
    index: int

    @property
    def info_word(self):
        prefix = min(self.prefix_count, 7)
        return self.code | (self.lane << 5) | (prefix << 8)

    @property
    def entry(self):
        return tuple(self.header_dws) + (self.info_word,)


@dataclass
class ErrorReport:
    code: int
    lane: int
    index: int
    lost: int
    tlp_index: int = 0

    @property
    def word(self):
        return (self.lost << 16) | (self.index << 8) | (self.lane << 5) | self.code


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class TlpChecker:
    """Untimed model of tlpchk.

    Beats go in through beat(), register accesses through write_register()
    and read_register().  Egress beats, drop records and error reports are
    appended to lists in the order in which the block produces them.  The
    drop queue is taken never to overflow, because that depends on timing.
    The hold buffer is full only where the caller says so at a beat 0.
    TIMESTAMP and BACKLOG read 0.
    """

    def __init__(self, ctrl=CTRL_RESET, tc_map=TC_MAP_RESET):
        self.egress = []
        self.records = []
        self.reports = []
        self.all_tlps = []
        self.log = [(0, 0, 0, 0, 0)] * LOG_ENTRIES
        self.reset()
        self.ctrl = ctrl & 0x71F
        self.tc_map = tc_map & 0xFF

    # ------------------------------------------------------------------------
    # Reset
    # ------------------------------------------------------------------------

    def reset(self):
        self.ctrl = CTRL_RESET
        self.tc_map = TC_MAP_RESET
        self.status_sticky = 0
        self.tlp_count = 0
        self.drop_count = 0
        self.lost_count = 0
        self.frame_err_count = 0
        self.overflow_count = 0
        self.log_wr = 0
        self.log_rd = 0

        self.waiting_beat0 = None
        self.refused_beat0 = None
        self.flits = []
        self.stream = []
        self.tlps = []
        self.flit_tlps = []
        self.next_judge = 0
        self.next_egress = 0
        self.mark_from = 0

        self.seek_header = False
        self.position = 0
        self.header_search = 0

    # ------------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------------

    @property
    def rule_enable(self):
        return self.ctrl & 0x1F

    @property
    def mps(self):
        return (self.ctrl >> 8) & 0x7

    @property
    def log_used(self):
        return (self.log_wr - self.log_rd) % POINTER_MOD

    @property
    def status(self):
        value = self.status_sticky
        if self.log_used == LOG_ENTRIES:
            value |= STATUS_LOG_FULL
        if self.log_used:
            value |= STATUS_LOG_NONEMPTY
        return value

    def write_register(self, offset, value):
        value &= 0xFFFFFFFF
        if offset == REG_CTRL:
            self.ctrl = value & 0x71F
        elif offset == REG_TC_MAP:
            self.tc_map = value & 0xFF
        elif offset == REG_STATUS:
            self.status_sticky &= ~(value & 0x1C)
        elif offset in COUNTER_NAMES:
            setattr(self, COUNTER_NAMES[offset], 0)
        elif offset == REG_LOG_RD:
            pointer = value & 0x1FF
            if (self.log_wr - pointer) % POINTER_MOD <= LOG_ENTRIES:
                self.log_rd = pointer

    def read_register(self, offset):
        if offset >= LOG_WINDOW and offset < 2 * LOG_WINDOW:
            entry = (offset - LOG_WINDOW) >> 5
            word = (offset >> 2) & 0x7
            return self.log[entry][word] if word < 5 else 0
        values = {
            REG_ID:         ID_VALUE,
            REG_CTRL:       self.ctrl,
            REG_TC_MAP:     self.tc_map,
            REG_STATUS:     self.status,
            REG_LOG_WR:     self.log_wr,
            REG_LOG_RD:     self.log_rd,
            REG_TIMESTAMP:  0,
            REG_BACKLOG:    0,
        }
        if offset in COUNTER_NAMES:
            return getattr(self, COUNTER_NAMES[offset]) & 0xFFFFFFFF
        return values.get(offset, 0)

    # ------------------------------------------------------------------------
    # Ingress
    # ------------------------------------------------------------------------

    def beat(self, flit_start, mask, data, hold_full=False):
        """One ingress beat.

        hold_full marks a beat 0 taken while the hold buffer holds 64 flits,
        counting the place of a waiting beat 0. That flit is discarded with
        its beat 1. A start that discards a waiting beat 0 frees its place
        first, so the mark has no effect there, nor on any beat 1.
        """
        expecting_beat1 = self.waiting_beat0 is not None or self.refused_beat0 is not None
        if not expecting_beat1:
            if not flit_start:
                self._frame_error()
                return
            self._take_beat0(mask, data, hold_full)
            return

        if flit_start:
            self._frame_error()
            if self.waiting_beat0 is not None:
                hold_full = False
            self._take_beat0(mask, data, hold_full)
            return

        if self.refused_beat0 is not None:
            mask0 = self.refused_beat0
            self.refused_beat0 = None
            if mask0 != BEAT0_MASK or mask != BEAT1_MASK:
                self._frame_error()
            return

        mask0, data0 = self.waiting_beat0
        self.waiting_beat0 = None
        if mask0 != BEAT0_MASK or mask != BEAT1_MASK:
            self._frame_error()
        self._accept_flit(data0, data)

    def _take_beat0(self, mask, data, hold_full):
        self.waiting_beat0 = None
        self.refused_beat0 = None
        if hold_full:
            self.overflow_count += 1
            self.status_sticky |= STATUS_OVERFLOW
            self.refused_beat0 = mask
            return
        self.waiting_beat0 = (mask, data)

    def flit(self, data0, data1):
        self.beat(1, BEAT0_MASK, data0)
        self.beat(0, BEAT1_MASK, data1)

    def _frame_error(self):
        self.frame_err_count += 1
        self.status_sticky |= STATUS_FRAME_ERR

    def _accept_flit(self, data0, data1):
        flit_data = data0 | (data1 << 1024)
        self.flits.append((data0, data1))
        self.flit_tlps.append([])
        for k in range(TLP_DWS):
            self.stream.append((flit_data >> (32 * k)) & 0xFFFFFFFF)
        self._frame()
        self._judge()
        self._send()

    # ------------------------------------------------------------------------
    # Framing over the TLP stream
    # ------------------------------------------------------------------------

    def _frame(self):
        stream = self.stream
        while True:
            if not self.seek_header:
                while self.position < len(stream) and classify(stream[self.position]) == NOP:
                    self.position += 1
                if self.position >= len(stream):
                    return
                flit = self.position // TLP_DWS
                tlp = Tlp(start=self.position, flit=flit, index=len(self.flit_tlps[flit]))
                self.tlps.append(tlp)
                self.all_tlps.append(tlp)
                self.flit_tlps[flit].append(tlp)
                self.header_search = self.position
                self.seek_header = True

            while self.header_search < len(stream) and classify(stream[self.header_search]) != HEADER:
                self.header_search += 1
            if self.header_search >= len(stream):
                return
            tlp = self.tlps[-1]
            tlp.header = self.header_search
            tlp.prefix_count = tlp.header - tlp.start
            tlp.end = tlp.header + HeaderFields.decode(stream[tlp.header]).size - 1
            self.position = tlp.end + 1
            self.seek_header = False

    # ------------------------------------------------------------------------
    # Checks, drop records and the log
    # ------------------------------------------------------------------------

    def _judge(self):
        # A start waits only for the DWs that it is judged on, so its header
        # DW0 need not have arrived when P exceeds 4.
        while self.next_judge < len(self.tlps):
            tlp = self.tlps[self.next_judge]
            length = judged_length(self.stream[tlp.start:tlp.start + RECORD_DWS])
            if length is None or tlp.start + length > len(self.stream):
                return
            record = self.stream[tlp.start:tlp.start + length]
            tlp.code = judge_record(record, self.rule_enable, self.mps, self.tc_map)
            self.tlp_count += 1
            if tlp.code:
                self._drop(tlp, record)
            self.next_judge += 1

    def _drop(self, tlp, record):
        self.drop_count += 1
        header_dws, prefix_count = logged_header(record)
        drop_record = DropRecord(
            code=tlp.code,
            lane=tlp.lane,
            prefix_count=prefix_count,
            header_dws=header_dws,
            flit=tlp.flit,
            position=tlp.start % TLP_DWS,
            index=tlp.index,
        )
        self.records.append(drop_record)

        index = self.log_wr & 0xFF
        if self.log_used == LOG_ENTRIES:
            lost = 1
            self.lost_count += 1
            self.status_sticky |= STATUS_LOST
        else:
            lost = 0
            self.log[index] = drop_record.entry
            self.log_wr = (self.log_wr + 1) % POINTER_MOD
        self.reports.append(ErrorReport(code=tlp.code, lane=tlp.lane, index=index, lost=lost,
                                        tlp_index=tlp.index))

    # ------------------------------------------------------------------------
    # Egress
    # ------------------------------------------------------------------------

    def _send(self):
        while self.next_egress < len(self.flits):
            flit = self.next_egress
            if not all(tlp.judged for tlp in self.flit_tlps[flit]):
                return
            self._send_flit(flit)
            self.next_egress += 1

    def _send_flit(self, flit):
        first = flit * TLP_DWS
        last = first + TLP_DWS - 1
        sop = eop = drop = 0

        index = self.mark_from
        while index < len(self.tlps) and self.tlps[index].start <= last:
            tlp = self.tlps[index]
            # A TLP whose header DW0 has not arrived ends past this flit
            end = last + 1 if tlp.end is None else tlp.end
            if end >= first:
                if tlp.start >= first:
                    sop |= 1 << (tlp.start - first)
                if end <= last:
                    eop |= 1 << (end - first)
                if tlp.dropped:
                    low = max(tlp.start, first) - first
                    high = min(end, last) - first
                    drop |= ((1 << (high - low + 1)) - 1) << low
            index += 1
        while self.mark_from < len(self.tlps):
            end = self.tlps[self.mark_from].end
            if end is None or end > last:
                break
            self.mark_from += 1

        data0, data1 = self.flits[flit]
        self.egress.append(EgressBeat(BEAT0_VALID, sop & BEAT0_VALID, eop & BEAT0_VALID,
                                      drop & BEAT0_VALID, data0))
        self.egress.append(EgressBeat(BEAT1_VALID, sop >> BEAT_DWS, eop >> BEAT_DWS,
                                      drop >> BEAT_DWS, data1))
        self.flits[flit] = None
        self.flit_tlps[flit] = None

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------

    @property
    def flits_waiting(self):
        return len(self.flits) - self.next_egress

    def log_entries(self):
        return [self.log[e] for e in range(min(self.log_wr, LOG_ENTRIES))]
