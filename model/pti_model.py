#!/usr/bin/env python3
# =============================================================================
# pti_model.py  Transaction-level reference model of the PTI
# =============================================================================

import sys

OKAY = "OKAY"
ERROR = "ERROR"

STAGES = 12
TEST_STRIDE = 13
COUNT_MAX = 19
LOG_DEPTH = 16
MASK32 = 0xFFFFFFFF
RELEASES = ("1.0", "1.1")

# -----------------------------------------------------------------------------
# Address map
# -----------------------------------------------------------------------------
TRACE_BASE, TRACE_END = 0x0000, 0x8000
MASK_BASE, MASK_END = 0x8000, 0x8800
SHADOW_BASE, SHADOW_END = 0x9000, 0xB000
CTRL, TESTS, CLEAR, STATUS, DROPS, INJECTED = 0xC000, 0xC004, 0xC008, 0xC00C, 0xC010, 0xC014
COUNTER_BASE, COUNTER_END = 0xC100, 0xC160
LOG_BASE, LOG_END = 0xC200, 0xC400


def crc8(key, width=96):
    crc = 0
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 7) ^ (key >> bit)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def test_entry(base, count, index):
    return (base + TEST_STRIDE * (index % count)) % 256


def expected_entry(entry, stage):
    return (entry + 1 + stage) % 256


def mismatch_bits(data, expected, mask):
    bits = 0
    for container in range(64):
        if (mask >> container) & 1:
            if ((data ^ expected) >> (16 * container)) & 0xFFFF:
                bits |= 1 << container
    return bits


def memory_row(addr):
    """Row base address and last word index of a memory window, or None."""
    if TRACE_BASE <= addr < TRACE_END or SHADOW_BASE <= addr < SHADOW_END:
        return addr & ~0xF, 3
    if MASK_BASE <= addr < MASK_END:
        return addr & ~0x7, 1
    return None


class Pti:

    def __init__(self, depth=2, release="1.1"):
        assert 2 <= depth <= 4
        assert release in RELEASES
        self.depth = depth
        self.release = release
        self.trace = [0] * 256
        self.mask = [0] * 256
        self.shadow_key = [[0] * 256 for _ in range(2)]
        self.shadow_action = [[0] * 256 for _ in range(2)]
        self.inflight = False
        self.pipe_in_reset = False
        self.reset_fab()
        self.reset_pipe()

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------
    def reset_pipe(self):
        self.armed = False
        self.stage = 0
        self.base = 0
        self.count = 1
        self.test_index = 0
        self.capture_enable = False
        self.shadow_valid = [[False] * 256 for _ in range(2)]
        self.inflight = False
        self.clear_counters()
        self.clear_log()

    def reset_fab(self):
        self.row_addr = None
        self.row_words = {}

    def set_pipe_reset(self, asserted):
        """Hold the pipe domain in reset, so that bridge accesses end with ERROR."""
        if asserted:
            self.reset_pipe()
        self.pipe_in_reset = asserted

    def clear_counters(self):
        self.checks = [0] * STAGES
        self.mismatches = [0] * STAGES
        self.drops = 0
        self.injected = 0
        self.capture_overflow = False
        self.stage_error = False

    def clear_log(self):
        self.log = []
        self.log_overflow = False

    # -------------------------------------------------------------------------
    # AHB writes
    # -------------------------------------------------------------------------
    def ahb_write(self, addr, data, size=2):
        data &= MASK32
        if size != 2 or addr & 3:
            return ERROR
        row = memory_row(addr)
        if row is not None:
            return self._write_memory_word(addr, data, *row)
        if addr not in (CTRL, TESTS, CLEAR):
            return ERROR
        if self.pipe_in_reset:
            return ERROR
        if addr == CTRL:
            self._write_ctrl(data)
        elif addr == TESTS:
            self.base = data & 0xFF
            self.count = min(max((data >> 16) & 0x1F, 1), COUNT_MAX)
        else:
            self._write_clear(data)
        return OKAY

    def _write_memory_word(self, addr, data, row_addr, last_word):
        if row_addr != self.row_addr:
            self.row_addr = row_addr
            self.row_words = {}
        word = (addr - row_addr) >> 2
        self.row_words[word] = data
        if word != last_word:
            return OKAY

        complete = len(self.row_words) == last_word + 1
        words = self.row_words
        self.row_addr = None
        self.row_words = {}
        if not complete or self.pipe_in_reset:
            return ERROR
        row = 0
        for index in range(last_word + 1):
            row |= words[index] << (32 * index)
        self._load_row(row_addr, row)
        return OKAY

    def _load_row(self, row_addr, row):
        if row_addr < TRACE_END:
            entry, offset = row_addr >> 7, (row_addr & 0x7F) * 8
            self.trace[entry] &= ~(((1 << 128) - 1) << offset)
            self.trace[entry] |= row << offset
        elif row_addr < MASK_END:
            self.mask[(row_addr - MASK_BASE) >> 3] = row
        else:
            way = (row_addr - SHADOW_BASE) >> 12
            index = (row_addr >> 4) & 0xFF
            self.shadow_action[way][index] = row & MASK32
            self.shadow_key[way][index] = row >> 32
            self.shadow_valid[way][index] = True

    def _write_ctrl(self, data):
        arm = bool(data & 1)
        if not self.armed and not self.inflight:
            self.stage = min((data >> 8) & 0xF, STAGES - 1)
        if arm and not self.armed:
            self.arm_now()
        self.armed = arm

    def _write_clear(self, data):
        if data & 1:
            self.capture_enable = False
        if data & 2:
            self.clear_log()
        if data & 4:
            self.clear_counters()
        if data & 8:
            self.shadow_valid = [[False] * 256 for _ in range(2)]

    def arm_now(self):
        self.armed = True
        self.test_index = 0
        self.capture_enable = True

    def arm(self, stage):
        return self.ahb_write(CTRL, ((stage & 0xF) << 8) | 1)

    # -------------------------------------------------------------------------
    # AHB reads
    # -------------------------------------------------------------------------
    def ahb_read(self, addr, size=2):
        if size != 2 or addr & 3 or memory_row(addr) is not None:
            return ERROR, 0
        if self.pipe_in_reset:
            return ERROR, 0
        value = self.read_register(addr)
        if value is None:
            return ERROR, 0
        return OKAY, value

    def status(self):
        return (int(self.armed)
                | int(self.capture_enable) << 1
                | int(self.capture_overflow) << 2
                | int(self.log_overflow) << 3
                | int(self.inflight) << 4
                | int(self.stage_error) << 5
                | len(self.log) << 8
                | self.depth << 16)

    def read_register(self, addr):
        if addr == CTRL:
            return int(self.armed) | self.stage << 8
        if addr == TESTS:
            return self.base | self.count << 16
        if addr == CLEAR:
            return 0
        if addr == STATUS:
            return self.status()
        if addr == DROPS:
            return self.drops
        if addr == INJECTED:
            return self.injected
        if COUNTER_BASE <= addr < COUNTER_END:
            stage, word = divmod(addr - COUNTER_BASE, 8)
            return self.mismatches[stage] if word else self.checks[stage]
        if LOG_BASE <= addr < LOG_END:
            index, word = divmod(addr - LOG_BASE, 32)
            return self.log_word(index, word >> 2)
        return None

    def log_word(self, index, word):
        if index >= len(self.log):
            return 0
        stage, entry, bits = self.log[index]
        if word == 0:
            return 1 << 31 | stage << 8 | entry
        if word == 1:
            return bits & MASK32
        if word == 2:
            return bits >> 32
        return 0

    # -------------------------------------------------------------------------
    # Pipe side
    # -------------------------------------------------------------------------
    def next_injection(self):
        """Entry and vector of the next accepted announcement, or None when disarmed."""
        if not self.armed or self.pipe_in_reset:
            return None
        if self.test_index >= self.count:
            self.test_index = 0
        entry = test_entry(self.base, self.count, self.test_index)
        self.test_index = (self.test_index + 1) % self.count
        self.injected = (self.injected + 1) & MASK32
        return entry, self.trace[entry]

    def capture(self, stage, entry, data, dropped=False):
        """Check one capture. Returns the 64 mismatch bits, or None when not taken."""
        if not self.capture_enable or self.pipe_in_reset:
            return None
        if stage >= STAGES:
            if self.release != "1.0":
                self.stage_error = True
            return None
        if dropped:
            self.drops = (self.drops + 1) & MASK32
            self.capture_overflow = True
            return None

        expected = expected_entry(entry, stage)
        bits = mismatch_bits(data, self.trace[expected], self.mask[expected])
        self.checks[stage] = (self.checks[stage] + 1) & MASK32
        if bits:
            self.mismatches[stage] = (self.mismatches[stage] + 1) & MASK32
            if len(self.log) < LOG_DEPTH:
                self.log.append((stage, entry & 0xFF, bits))
            else:
                self.log_overflow = True
        return bits

    def lookup(self, key):
        if self.pipe_in_reset:
            return None
        index = crc8(key)
        for way in range(2):
            if self.shadow_valid[way][index] and self.shadow_key[way][index] == key:
                return True, self.shadow_action[way][index]
        return False, 0


# =============================================================================
# Self-test
# =============================================================================
def write_trace(pti, entry, vector):
    for word in range(32):
        assert pti.ahb_write(TRACE_BASE + 128 * entry + 4 * word,
                             vector >> (32 * word)) == OKAY


def write_mask(pti, entry, mask):
    for word in range(2):
        assert pti.ahb_write(MASK_BASE + 8 * entry + 4 * word, mask >> (32 * word)) == OKAY


def write_shadow(pti, way, key, action):
    addr = SHADOW_BASE + 0x1000 * way + 16 * crc8(key)
    words = [action, key & MASK32, (key >> 32) & MASK32, key >> 64]
    return [pti.ahb_write(addr + 4 * word, words[word]) for word in range(4)]


def self_test():
    failures = []

    def check(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got!r}, want {want!r}")

    # CRC-8 check value of "123456789"
    check("crc8 check value", crc8(int.from_bytes(b"123456789", "big"), 72), 0xF4)
    check("crc8 of zero", crc8(0), 0)
    check("crc8 of one", crc8(1), 0x07)

    # Test list
    pti = Pti()
    check("count 0 stored as 1", (pti.ahb_write(TESTS, 0), pti.count), (OKAY, 1))
    pti.ahb_write(TESTS, 20 << 16 | 250)
    check("count 20 stored as 19", pti.ahb_read(TESTS), (OKAY, 19 << 16 | 250))
    pti.arm(3)
    entries = [pti.next_injection()[0] for _ in range(20)]
    check("test list", entries[:3], [250, 7, 20])
    check("test list wraps", entries[19], 250)
    check("injected", pti.ahb_read(INJECTED), (OKAY, 20))
    check("stage held while armed", (pti.ahb_write(CTRL, 0x501), pti.stage), (OKAY, 3))
    pti.ahb_write(CTRL, 0)
    pti.ahb_write(CTRL, 0xF01)
    check("stage saturated", pti.ahb_read(CTRL), (OKAY, 0xB01))

    # Staging buffer
    pti = Pti()
    check("partial row", [pti.ahb_write(0x10 + 4 * w, w) for w in (0, 1, 3)], [OKAY, OKAY, ERROR])
    check("partial row writes nothing", pti.trace[0], 0)
    pti.ahb_write(0x10, 1)
    pti.ahb_write(0x14, 2)
    pti.ahb_write(0x20, 3)
    check("other row empties buffer",
          [pti.ahb_write(0x18, 0), pti.ahb_write(0x1C, 0)], [OKAY, ERROR])
    pti.ahb_write(0x8000 + 8 * 7, 0x1234)
    pti.reset_fab()
    check("fabric reset empties buffer", pti.ahb_write(0x8000 + 8 * 7 + 4, 0), ERROR)
    check("memory read", pti.ahb_read(0x0000), (ERROR, 0))
    check("byte access", pti.ahb_write(CTRL, 1, size=0), ERROR)
    check("unaligned", pti.ahb_write(CTRL + 2, 1), ERROR)
    check("hole", pti.ahb_read(0xB000), (ERROR, 0))
    check("status write", pti.ahb_write(STATUS, 0), ERROR)
    check("counter write", pti.ahb_write(COUNTER_BASE, 0), ERROR)
    check("clear reads 0", pti.ahb_read(CLEAR), (OKAY, 0))
    pti.set_pipe_reset(True)
    check("register in pipe reset", pti.ahb_read(STATUS), (ERROR, 0))
    check("row in pipe reset", [pti.ahb_write(0x8000 + 4 * w, 1) for w in range(2)], [OKAY, ERROR])
    pti.set_pipe_reset(False)
    check("row not written in reset", pti.mask[0], 0)

    # Capture and compare
    pti = Pti(depth=3)
    expected = sum((0x1000 + j) << (16 * j) for j in range(64))
    write_trace(pti, 5 + 1 + 4, expected)
    write_mask(pti, 10, (1 << 64) - 1 - (1 << 2))
    check("capture before arming", pti.capture(4, 5, 0), None)
    pti.arm(0)
    check("match", pti.capture(4, 5, expected), 0)
    bad = expected ^ (1 << 16 * 2) ^ (1 << 16 * 40 + 15)
    check("masked container", pti.capture(4, 5, bad), 1 << 40)
    check("stage 12 ignored", pti.capture(12, 5, bad), None)
    check("counters", [pti.ahb_read(0xC100 + 32)[1], pti.ahb_read(0xC104 + 32)[1]], [2, 1])
    check("log entry", [pti.ahb_read(0xC200 + 4 * w)[1] for w in range(4)],
          [1 << 31 | 4 << 8 | 5, 0, 1 << 8, 0])
    for _ in range(16):
        pti.capture(4, 5, bad)
    check("log full", pti.status() >> 3 & 1, 1)
    check("log count", pti.status() >> 8 & 0x1F, 16)
    check("unfilled entry", pti.ahb_read(LOG_BASE + 32 * 15)[1] >> 31, 1)
    check("mismatch counter", pti.mismatches[4], 17)
    pti.capture(4, 5, 0, dropped=True)
    check("drop", (pti.ahb_read(DROPS)[1], pti.status() >> 2 & 1), (1, 1))
    check("depth", pti.status() >> 16 & 7, 3)
    pti.ahb_write(CLEAR, 2)
    check("log clear", (pti.status() >> 8 & 0x1F, pti.status() >> 3 & 1, pti.mismatches[4]), (0, 0, 17))
    pti.ahb_write(CLEAR, 1)
    check("capture enable clear", pti.capture(4, 5, bad), None)
    pti.arm(0)
    check("rearm keeps enable off", pti.capture(4, 5, bad), None)

    # Stage error flag
    def readable(pti):
        return [pti.ahb_read(addr)[1] for addr in range(DROPS, LOG_END, 4) if pti.ahb_read(addr)[0] == OKAY]

    for release in RELEASES:
        flagged = int(release != "1.0")
        pti = Pti(release=release)
        for stage in (0, 11):
            write_trace(pti, 5 + 1 + stage, expected)
            write_mask(pti, 5 + 1 + stage, (1 << 64) - 1)
        check(f"{release} stage error after reset", pti.status() >> 5 & 1, 0)
        check(f"{release} stage 12 before arming", (pti.capture(12, 5, bad), pti.status() >> 5 & 1), (None, 0))
        pti.ahb_write(CTRL, 1)
        pti.ahb_write(CTRL, 0)
        pti.capture(0, 5, bad)
        pti.capture(11, 5, expected)
        check(f"{release} stages 0 and 11", pti.status() >> 5 & 1, 0)
        for stage in range(12, 16):
            before = readable(pti)
            check(f"{release} stage {stage}", pti.capture(stage, 5, bad), None)
            check(f"{release} stage {stage} flag", pti.status() >> 5 & 1, flagged)
            check(f"{release} stage {stage} leaves counters and log", readable(pti), before)
            pti.ahb_write(CLEAR, 0xB)
            check(f"{release} stage {stage} kept by other clears", pti.status() >> 5 & 1, flagged)
            check(f"{release} enable clear", pti.capture(stage, 5, bad), None)
            pti.ahb_write(CTRL, 1)
            pti.ahb_write(CTRL, 0)
            pti.ahb_write(CLEAR, 4)
            check(f"{release} stage {stage} counter clear", pti.status() >> 5 & 1, 0)
        pti.capture(15, 5, bad)
        pti.reset_fab()
        check(f"{release} fabric reset keeps the flag", pti.status() >> 5 & 1, flagged)
        pti.reset_pipe()
        check(f"{release} pipe reset clears the flag", pti.status() >> 5 & 1, 0)

    # Shadow table
    pti = Pti()
    key = 0x0123456789ABCDEF01234567
    check("shadow load", write_shadow(pti, 1, key, 0xBEEF), [OKAY] * 4)
    check("way 1 hit", pti.lookup(key), (True, 0xBEEF))
    write_shadow(pti, 0, key, 0xCAFE)
    check("way 0 wins", pti.lookup(key), (True, 0xCAFE))
    check("miss", pti.lookup(key ^ 1), (False, 0))
    pti.ahb_write(CLEAR, 8)
    check("shadow clear", pti.lookup(key), (False, 0))
    write_shadow(pti, 0, key, 0xCAFE)
    pti.reset_pipe()
    check("pipe reset empties table", pti.lookup(key), (False, 0))
    check("control reset", pti.ahb_read(TESTS), (OKAY, 1 << 16))

    for line in failures:
        print("FAIL", line)
    print(f"self-test: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    print("usage: pti_model.py --self-test", file=sys.stderr)
    sys.exit(2)
