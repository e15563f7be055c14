#!/usr/bin/env python3
# =============================================================================
# kcbf_model.py  Kangasala-CBF reference model of the signal path
# =============================================================================

import argparse
import math
import sys
from pathlib import Path

import numpy as np

# =============================================================================
# Constants
# =============================================================================

BUNCHES = 176
TURNS_PER_CAPTURE = 8
SLOTS = 32
GROUP_HCLK = TURNS_PER_CAPTURE * BUNCHES
PHASE_MASK = (1 << 24) - 1
STEP_FACTOR = 1525201
INTERVAL_RESET = {2: 320, 3: 224, 4: 160, 5: 144}
CHIP_ID = 0x4B434246

# Pessimistic bclk cycles from the end of the transform to the bank switch.
# Only used to place register writes and the end of a stream, never for a
# value that the testbench compares.
FIT_TAIL = 2048

ADDR_ID = 0x000
ADDR_CONFIG = 0x001
ADDR_CTRL = 0x002
ADDR_STATUS = 0x003
ADDR_MARKER_ERRORS = 0x005
ADDR_TRIGGER_IGNORED = 0x006
ADDR_OVERRUNS = 0x007
ADDR_CAPTURE_ABORTS = 0x008
ADDR_CAPTURES = 0x009
ADDR_XFORM_CYCLES = 0x00A
ADDR_RESULT_SEQ = 0x00B
ADDR_RESULT_VALID = 0x00C
ADDR_CLOCK_PHASE = 0x00D
ADDR_FIR_COEF = 0x010
ADDR_EXC_FREQ = (0x018, 0x01A)
ADDR_EXC_AMP = (0x019, 0x01B)
ADDR_EXC_BURST = 0x01C
ADDR_CAPTURE_INTERVAL = 0x01D
ADDR_TUNE = 0x01E
ADDR_FIT_RHO = 0x01F
ADDR_FIT_THRESHOLD = 0x020
ADDR_FIT_P_MIN = 0x021
ADDR_FIT_P_MAX = 0x022
ADDR_FIT_P_INIT = 0x023
ADDR_MODE_TABLE = 0x040
ADDR_OFFSET_TABLE = 0x100
ADDR_RESULT_RE = 0x200
ADDR_RESULT_IM = 0x220
ADDR_ENVELOPE_RE = 0x240
ADDR_ENVELOPE_IM = 0x260

CTRL_FB_ON = 1 << 0
CTRL_EXC_ON = (1 << 1, 1 << 2)
CTRL_CAPTURE_AUTO = 1 << 3
CTRL_REALIGN = 1 << 8

SEEK, CHECK, ALIGNED = "SEEK", "CHECK", "ALIGNED"

# =============================================================================
# Arithmetic helpers
# =============================================================================


def _table(function):
    return np.array([int(math.floor(2047 * function(2 * math.pi * k / 1024) + 0.5))
                     for k in range(1024)], dtype=np.int64)


SINE = _table(math.sin)
COSINE = _table(math.cos)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def phase_step(mode, tune):
    return ((mode * 65536 + tune) * STEP_FACTOR) >> 20


def lanes_from_package(path):
    """NUM_LANES as the RTL package sets it."""
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if "NUM_LANES" in words and "=" in words:
            return int(words[words.index("=") + 1])
    raise SystemExit(f"no NUM_LANES in {path}")


def transform_groups(lanes):
    return -(-SLOTS // lanes)


def transform_hclk(lanes):
    return GROUP_HCLK * transform_groups(lanes)


def image_index(tune):
    return (tune * 1024) >> 16


# =============================================================================
# Transform
# =============================================================================


def envelopes(capture, mode, tune):
    """Eight complex envelopes of one slot, exact integers (re, im)."""
    step = phase_step(mode, tune)
    phase = (np.arange(BUNCHES, dtype=np.int64) * step) & PHASE_MASK
    index = phase >> 14
    real = capture @ COSINE[index]
    imag = -(capture @ SINE[index])
    return [(signed(int(r) >> 11, 24), signed(int(i) >> 11, 24)) for r, i in zip(real, imag)]


def cancel_image(envelope, tune):
    """zf(1) to zf(7), exact integers with 11 fraction bits."""
    k = image_index(tune)
    cosine = int(COSINE[k])
    sine = int(SINE[k])
    filtered = []
    for t in range(1, TURNS_PER_CAPTURE):
        re0, im0 = envelope[t - 1]
        re1, im1 = envelope[t]
        product_re = cosine * re0 + sine * im0
        product_im = cosine * im0 - sine * re0
        filtered.append((2048 * re1 - product_re, 2048 * im1 - product_im))
    return filtered


# =============================================================================
# Fit
# =============================================================================


class SlotState:
    def __init__(self):
        self.loaded = False
        self.mode = 0
        self.ratio = 0j
        self.p = 0.0
        self.valid = False


def fit_updates(state, filtered, settings):
    """Six RLS updates of one capture, with a record of each for the checks."""
    rho = settings["rho"]
    # zf carries 11 fraction bits, so its square carries 22
    threshold = settings["threshold"] * 2 ** 38
    p_min = settings["p_min"] * 2.0 ** -44
    p_max = settings["p_max"] * 2.0 ** -44
    records = []
    for t in range(2, TURNS_PER_CAPTURE):
        re0, im0 = filtered[t - 2]
        re1, im1 = filtered[t - 1]
        power = re0 * re0 + im0 * im0
        record = {"turn": t, "power": power, "threshold": threshold}
        if power == 0 or power < threshold:
            record["skipped"] = True
            records.append(record)
            continue

        largest = max(abs(re0), abs(im0))
        shift = 14 - (largest.bit_length() - 1)
        record["largest"] = largest
        scale = 2.0 ** shift
        z0 = complex(re0, im0) * scale
        z1 = complex(re1, im1) * scale

        p = state.p / (rho + state.p * abs(z0) ** 2)
        p = min(max(p, p_min), p_max)
        k = p * z0.conjugate()
        ratio = state.ratio + k * (z1 - state.ratio * z0)
        limit = 2.0 - 2.0 ** -22
        clipped = complex(min(max(ratio.real, -2.0), limit), min(max(ratio.imag, -2.0), limit))
        record["clipped"] = clipped != ratio
        state.ratio = clipped
        state.p = p
        state.valid = True
        record["skipped"] = False
        record["p"] = p
        record["ratio"] = state.ratio
        records.append(record)
    return records


def ratio_word(value):
    return saturate(int(math.floor(value * 2 ** 22 + 0.5)), 24)


# =============================================================================
# Chip
# =============================================================================


class Chip:
    def __init__(self, lanes=4):
        self.lanes = lanes
        self.cycle = 0
        self.regs = {
            ADDR_CTRL: 0,
            ADDR_EXC_BURST: 0,
            ADDR_CAPTURE_INTERVAL: INTERVAL_RESET[lanes],
            ADDR_TUNE: 0,
            ADDR_FIT_RHO: 0xFAE1,
            ADDR_FIT_THRESHOLD: 0x0010,
            ADDR_FIT_P_MIN: 0x0004,
            ADDR_FIT_P_MAX: 0xFFFF,
            ADDR_FIT_P_INIT: 0x4000,
        }
        for k in range(8):
            self.regs[ADDR_FIR_COEF + k] = 0
        for e in range(2):
            self.regs[ADDR_EXC_FREQ[e]] = 0
            self.regs[ADDR_EXC_AMP[e]] = 0
        for m in range(SLOTS):
            self.regs[ADDR_MODE_TABLE + m] = m
        self.offset_table = [0x3000] * 256

        # front end
        self.state = SEEK
        self.count = 0
        self.turn = 0
        self.candidate = None
        self.fill = 0
        self.history = [[0] * 7 for _ in range(BUNCHES)]
        self.turn_config = None

        # drive
        self.excitation_running = [False, False]
        self.excitation_phase = [0, 0]
        self.excitation_active = [False, False]
        self.burst_pending = False
        self.burst_left = 0

        # capture
        self.due_count = 0
        self.capture_pending = False
        self.capture = None
        self.ram_next = 0
        self.ram_release = [None, None]
        self.queue = []
        self.transform_free = 0

        # counters and status
        self.marker_errors = 0
        self.marker_err = False
        self.trigger_ignored = 0
        self.overruns = 0
        self.capture_aborts = 0
        self.captures = 0
        self.xform_cycles = 0

        # fit
        self.slots = [SlotState() for _ in range(SLOTS)]
        self.envelope = [(0, 0)] * SLOTS
        self.banks = [[(0, 0, False)] * SLOTS, [(0, 0, False)] * SLOTS]
        self.bank = 0
        self.result_seq = 0

        # logs for checks and margins
        self.log = []
        self.warnings = []

    # -------------------------------------------------------------------------
    # Register access
    # -------------------------------------------------------------------------

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if ADDR_OFFSET_TABLE <= address < ADDR_OFFSET_TABLE + 256:
            self.offset_table[address - ADDR_OFFSET_TABLE] = data & 0x3FFF
        elif address == ADDR_CTRL:
            if data & CTRL_REALIGN:
                self.realign()
            self.regs[ADDR_CTRL] = data & 0xF
        elif address == ADDR_STATUS:
            if data & 2:
                self.marker_err = False
        elif ADDR_MODE_TABLE <= address < ADDR_MODE_TABLE + SLOTS:
            self.regs[address] = data & 0xFF
        elif address in (ADDR_EXC_AMP[0], ADDR_EXC_AMP[1]):
            self.regs[address] = data & 0xFFF
        elif address in (ADDR_EXC_FREQ[0], ADDR_EXC_FREQ[1]):
            self.regs[address] = data & 0xFFFFFF
        elif address in self.regs:
            self.regs[address] = data & 0xFFFF

    def read(self, address):
        if address == ADDR_ID:
            return CHIP_ID
        if address == ADDR_CONFIG:
            return self.lanes
        if address == ADDR_STATUS:
            return self.status()
        counters = {
            ADDR_MARKER_ERRORS: self.marker_errors,
            ADDR_TRIGGER_IGNORED: self.trigger_ignored,
            ADDR_OVERRUNS: self.overruns,
            ADDR_CAPTURE_ABORTS: self.capture_aborts,
            ADDR_CAPTURES: self.captures,
            ADDR_XFORM_CYCLES: self.xform_cycles,
            ADDR_RESULT_SEQ: self.result_seq,
        }
        if address in counters:
            return counters[address] & 0xFFFF
        bank = self.banks[self.bank]
        if address == ADDR_RESULT_VALID:
            return sum(1 << m for m in range(SLOTS) if bank[m][2])
        if ADDR_RESULT_RE <= address < ADDR_RESULT_RE + SLOTS:
            re, _, valid = bank[address - ADDR_RESULT_RE]
            return (re if valid else 0) & 0xFFFFFFFF
        if ADDR_RESULT_IM <= address < ADDR_RESULT_IM + SLOTS:
            _, im, valid = bank[address - ADDR_RESULT_IM]
            return (im if valid else 0) & 0xFFFFFFFF
        if ADDR_ENVELOPE_RE <= address < ADDR_ENVELOPE_RE + SLOTS:
            return self.envelope[address - ADDR_ENVELOPE_RE][0] & 0xFFFFFFFF
        if ADDR_ENVELOPE_IM <= address < ADDR_ENVELOPE_IM + SLOTS:
            return self.envelope[address - ADDR_ENVELOPE_IM][1] & 0xFFFFFFFF
        if ADDR_OFFSET_TABLE <= address < ADDR_OFFSET_TABLE + 256:
            return 0
        return self.regs.get(address, 0)

    def status(self):
        transforms = [entry for entry in self.log if "transform_start" in entry]
        xform_busy = bool(self.queue) or any(
            entry["transform_start"] <= self.cycle < entry["transform_end"] for entry in transforms)
        fit_busy = bool(self.queue) or any(
            entry["transform_start"] <= self.cycle < entry["publish"] for entry in transforms)
        value = 0
        value |= 1 if self.state == ALIGNED else 0
        value |= 2 if self.marker_err else 0
        value |= 4 if self.capture is not None else 0
        value |= 8 if xform_busy else 0
        value |= 16 if fit_busy else 0
        return value

    def realign(self):
        self.state = SEEK
        self.fill = 0
        self.candidate = None
        self.due_count = 0
        self.abort_capture("realign")

    # -------------------------------------------------------------------------
    # Stream
    # -------------------------------------------------------------------------

    def run(self, adc, rev, writes=None, capture_triggers=(), excite_triggers=()):
        """Feeds one sample per bclk cycle and returns the DAC word of each."""
        writes = writes or {}
        capture_triggers = set(capture_triggers)
        excite_triggers = set(excite_triggers)
        dac = np.zeros(len(adc), dtype=np.int64)
        for n in range(len(adc)):
            self.cycle = n
            for address, data in writes.get(n, ()):
                self.write(address, data)
            self.start_transforms(n)
            if n in capture_triggers:
                if self.capture is not None:
                    self.trigger_ignored = min(self.trigger_ignored + 1, 0xFFFF)
                else:
                    self.capture_pending = True
            if n in excite_triggers:
                self.burst_pending = True
            dac[n] = self.sample(int(adc[n]), bool(rev[n]))
        self.cycle = len(adc)
        return dac

    def finish(self):
        """Lets every queued transform and fit run to its publication."""
        while self.queue:
            self.start_transforms(max(self.cycle, self.queue[0]["ready"], self.transform_free))
        self.cycle = max([self.cycle] + [entry.get("publish", 0) for entry in self.log])

    def sample(self, adc, marker):
        # bunch counter and marker
        self.count = (self.count + 1) % BUNCHES
        turn_start = False
        first_turn = False
        if self.state == SEEK:
            if marker:
                self.count = 0
                self.state = CHECK
        elif self.state == CHECK:
            if marker:
                if self.count == 0:
                    self.state = ALIGNED
                    self.candidate = None
                    self.fill = 0
                    self.turn += 1
                    turn_start = True
                    first_turn = True
                else:
                    self.count = 0
        else:
            if self.count == 0:
                self.turn += 1
                turn_start = True
            if marker and self.count != 0:
                if self.candidate == (self.count, self.turn - 1):
                    self.move()
                else:
                    self.candidate = (self.count, self.turn)
                    self.marker_error()
            elif not marker and self.count == 0:
                self.marker_error()

        if self.state != ALIGNED:
            self.excitation_running = [False, False]
            self.excitation_phase = [0, 0]
            return 0

        bunch = self.count
        if turn_start:
            self.start_turn(first_turn)
        config = self.turn_config

        # offset and history
        word = self.offset_table[bunch]
        x = saturate(adc - signed(word, 12), 12)
        fb_enable = bool(word >> 12 & 1)
        exc_enable = bool(word >> 13 & 1)
        history = self.history[bunch]
        coef = config["fir"]
        y = coef[0] * x
        for k in range(1, self.fill + 1):
            y += coef[k] * history[k - 1]
        self.history[bunch] = [x] + history[:6]

        # excitations
        excitation = 0
        for e in range(2):
            if not self.excitation_active[e]:
                self.excitation_running[e] = False
                self.excitation_phase[e] = 0
                continue
            if self.excitation_running[e]:
                self.excitation_phase[e] = (self.excitation_phase[e] + config["step"][e]) & PHASE_MASK
            else:
                self.excitation_running[e] = True
                self.excitation_phase[e] = 0
            sine = int(SINE[self.excitation_phase[e] >> 14])
            excitation += (sine * config["amp"][e]) >> 11

        # capture
        if self.capture is not None:
            self.capture["data"][self.capture["samples"] // BUNCHES, bunch] = x
            self.capture["samples"] += 1
            if self.capture["samples"] == TURNS_PER_CAPTURE * BUNCHES:
                self.complete_capture()

        feedback = (y >> 14) if (config["ctrl"] & CTRL_FB_ON and fb_enable) else 0
        drive = excitation if exc_enable else 0
        return saturate(feedback + drive, 14)

    def marker_error(self):
        self.marker_err = True
        self.marker_errors = min(self.marker_errors + 1, 0xFFFF)
        self.abort_capture("marker error")

    def move(self):
        # the marker that moves the counter is itself a mismatch
        self.marker_err = True
        self.marker_errors = min(self.marker_errors + 1, 0xFFFF)
        self.count = 0
        self.state = CHECK
        self.candidate = None
        self.fill = 0
        self.due_count = 0
        self.abort_capture("counter move")

    def start_turn(self, first):
        if not first:
            self.fill = min(self.fill + 1, 7)
        ctrl = self.regs[ADDR_CTRL]
        self.turn_config = {
            "ctrl": ctrl,
            "fir": [signed(self.regs[ADDR_FIR_COEF + k], 16) for k in range(8)],
            "step": [phase_step(self.regs[ADDR_EXC_FREQ[e]] >> 16 & 0xFF,
                                self.regs[ADDR_EXC_FREQ[e]] & 0xFFFF) for e in range(2)],
            "amp": [self.regs[ADDR_EXC_AMP[e]] for e in range(2)],
        }

        # burst
        if self.burst_pending:
            self.burst_pending = False
            self.burst_left = self.regs[ADDR_EXC_BURST]
        burst = self.burst_left > 0
        if burst:
            self.burst_left -= 1
        self.excitation_active = [bool(ctrl & CTRL_EXC_ON[e]) or burst for e in range(2)]

        # capture schedule
        due = False
        if ctrl & CTRL_CAPTURE_AUTO:
            if self.due_count == 0:
                due = True
                self.due_count = self.regs[ADDR_CAPTURE_INTERVAL] - 1
            else:
                self.due_count -= 1
        else:
            self.due_count = 0
        triggered = self.capture_pending
        self.capture_pending = False
        if not (due or triggered):
            return
        if self.capture is not None:
            self.overruns = min(self.overruns + 1, 0xFFFF)
            return
        ram = self.ram_next
        release = self.ram_release[ram]
        if release is not None and abs(self.cycle - release) < 2 * BUNCHES:
            self.warnings.append(f"cycle {self.cycle}: capture due within two turns of a RAM release")
        if self.ram_is_held(ram):
            self.overruns = min(self.overruns + 1, 0xFFFF)
            self.log.append({"event": "overrun", "cycle": self.cycle})
            return
        self.capture = {
            "ram": ram,
            "start": self.cycle,
            "samples": 0,
            "data": np.zeros((TURNS_PER_CAPTURE, BUNCHES), dtype=np.int64),
        }

    def abort_capture(self, reason):
        if self.capture is None:
            return
        self.capture_aborts = min(self.capture_aborts + 1, 0xFFFF)
        self.log.append({"event": "abort", "cycle": self.cycle, "reason": reason,
                         "start": self.capture["start"]})
        self.capture = None

    def complete_capture(self):
        capture = self.capture
        self.capture = None
        self.captures = (self.captures + 1) & 0xFFFF
        self.ram_release[capture["ram"]] = math.inf
        self.ram_next = 1 - capture["ram"]
        entry = {"event": "capture", "start": capture["start"], "end": self.cycle,
                 "ram": capture["ram"], "data": capture["data"], "ready": self.cycle + 1}
        self.log.append(entry)
        self.queue.append(entry)

    # -------------------------------------------------------------------------
    # Transform and fit
    # -------------------------------------------------------------------------

    def start_transforms(self, cycle):
        while self.queue and max(self.queue[0]["ready"], self.transform_free) <= cycle:
            entry = self.queue.pop(0)
            start = max(entry["ready"], self.transform_free)
            duration = 2 * transform_hclk(self.lanes)
            entry["transform_start"] = start
            entry["transform_end"] = start + duration
            entry["publish"] = start + duration + FIT_TAIL
            self.transform_free = start + duration
            self.ram_release[entry["ram"]] = start + duration
            self.transform_and_fit(entry)

    def ram_is_held(self, ram):
        release = self.ram_release[ram]
        return release is not None and self.cycle < release

    def transform_and_fit(self, entry):
        tune = self.regs[ADDR_TUNE]
        settings = {
            "rho": self.regs[ADDR_FIT_RHO] / 65536.0,
            "threshold": self.regs[ADDR_FIT_THRESHOLD],
            "p_min": self.regs[ADDR_FIT_P_MIN],
            "p_max": self.regs[ADDR_FIT_P_MAX],
        }
        p_init = self.regs[ADDR_FIT_P_INIT] * 2.0 ** -44
        slots = []
        for m in range(SLOTS):
            mode = self.regs[ADDR_MODE_TABLE + m]
            envelope = envelopes(entry["data"], mode, tune)
            state = self.slots[m]
            reloaded = False
            if not state.loaded or state.mode != mode:
                state.loaded = True
                state.mode = mode
                state.ratio = 0j
                state.p = p_init
                state.valid = False
                reloaded = True
            filtered = cancel_image(envelope, tune)
            records = fit_updates(state, filtered, settings)
            self.envelope[m] = envelope[7]
            slots.append({"mode": mode, "envelope": envelope, "filtered": filtered,
                          "records": records, "reloaded": reloaded,
                          "ratio": state.ratio, "p": state.p, "valid": state.valid})
        entry["slots"] = slots
        entry["tune"] = tune
        self.xform_cycles = transform_hclk(self.lanes)

        # publication
        spare = 1 - self.bank
        self.banks[spare] = [(ratio_word(s.ratio.real), ratio_word(s.ratio.imag), s.valid)
                             for s in self.slots]
        self.bank = spare
        self.result_seq = (self.result_seq + 1) & 0xFFFF


# =============================================================================
# Vector files
# =============================================================================


def read_pairs(path):
    pairs = []
    if not path.exists():
        return pairs
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and not line.startswith(("#", "//")):
            pairs.append([int(field, 16) for field in fields])
    return pairs


def read_hex(path):
    words = []
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("//"):
            words.append(int(line, 16))
    return np.array(words, dtype=np.int64)


def run_case(directory, lanes=None):
    """Replays one case directory and compares with its expected files."""
    directory = Path(directory)
    if lanes is None:
        lanes = lanes_from_package(Path(__file__).resolve().parent.parent / "rtl" / "kcbf_pkg.sv")
    chip = Chip(lanes)
    for address, data in read_pairs(directory / "config.txt"):
        chip.write(address, data)
    words = read_hex(directory / "adc.hex")
    adc = np.array([signed(int(w), 12) for w in words], dtype=np.int64)
    rev = (words >> 12) & 1
    writes = {}
    tail = []
    for cycle, address, data in read_pairs(directory / "writes.txt"):
        if cycle < len(adc):
            writes.setdefault(cycle, []).append((address, data))
        else:
            tail.append((address, data))
    dac = chip.run(adc, rev, writes) & 0x3FFF
    for address, data in tail:
        chip.write(address, data)
    chip.finish()
    expected = read_hex(directory / "dac.hex")
    dac_errors = int(np.count_nonzero(dac != expected))
    read_errors = 0
    for address, value, tolerance in read_pairs(directory / "reads.txt"):
        got = signed(chip.read(address), 32)
        if abs(got - signed(value, 32)) > tolerance:
            read_errors += 1
            print(f"  read {address:03X}: model {got & 0xFFFFFFFF:08X}, file {value:08X}")
    return len(adc), dac_errors, read_errors


# =============================================================================
# Self-checks
# =============================================================================


def pure_capture(modes, tune_value, turns=TURNS_PER_CAPTURE, noise=0.0, seed=1):
    """Eight turns of x from modes given as (mode, amplitude, growth, phase)."""
    n = np.arange(turns * BUNCHES)
    time = n / BUNCHES
    signal = np.zeros(len(n))
    for mode, amplitude, growth, phase in modes:
        signal += amplitude * growth ** time * np.cos(2 * math.pi * (mode + tune_value) * time + phase)
    if noise:
        signal += np.random.default_rng(seed).normal(0.0, noise, len(n))
    x = np.clip(np.round(signal), -2048, 2047).astype(np.int64)
    return x.reshape(turns, BUNCHES)


def fit_capture(capture, mode, tune, rho=0x8000, p_init=0xFFFF, cancel=True):
    envelope = envelopes(capture, mode, tune)
    if cancel:
        filtered = cancel_image(envelope, tune)
    else:
        filtered = envelope[1:]
    state = SlotState()
    state.p = p_init * 2.0 ** -44
    settings = {"rho": rho / 65536.0, "threshold": 0x10, "p_min": 4, "p_max": 0xFFFF}
    fit_updates(state, filtered, settings)
    return state


def check_counts():
    print("transform and capture interval per lane count")
    print("  lanes  hclk/capture  turns  interval  free")
    for lanes in (2, 3, 4, 5):
        hclk = transform_hclk(lanes)
        turns = 2 * hclk / BUNCHES
        interval = 8 * math.ceil(turns / 0.8 / 8)
        free = 1 - turns / INTERVAL_RESET[lanes]
        print(f"  {lanes:5d}  {hclk:12d}  {turns:5.0f}  {interval:4d}/{INTERVAL_RESET[lanes]:<4d}  {free:5.1%}")
        assert interval == INTERVAL_RESET[lanes]
    assert transform_hclk(4) == 11264
    print(f"  step(1, 0) = {phase_step(1, 0)}, exact {2 ** 24 / BUNCHES:.2f}")
    print(f"  SINE(256) = {SINE[256]}, COSINE(0) = {COSINE[0]}, SINE(768) = {SINE[768]}")


def check_image():
    print("pure mode at tune nu: ratio after image cancellation")
    print("  mode   TUNE    zf ratio error   z ratio error   lambda error")
    for tune in (0x3333, 0x3340):
        nu = tune / 65536
        truth = np.exp(2j * math.pi * nu)
        for mode in (0, 10, 88, 146):
            capture = pure_capture([(mode, 800, 1.0, 0.4)], nu)
            envelope = envelopes(capture, mode, tune)
            filtered = cancel_image(envelope, tune)
            zf = [complex(*z) for z in filtered]
            z = [complex(*value) for value in envelope]
            zf_error = max(abs(zf[t] / zf[t - 1] - truth) for t in range(1, 7))
            z_error = max(abs(z[t] / z[t - 1] - truth) for t in range(1, 8))
            fit = fit_capture(capture, mode, tune)
            print(f"  {mode:4d}  0x{tune:04X}  {zf_error:14.5f}  {z_error:14.5f}  {abs(fit.ratio - truth):13.5f}")


def check_leakage():
    print("R6: mode 10 at tune 0.2, envelope of the neighbours over that of mode 10")
    tune = 0x3333
    capture = pure_capture([(10, 1000, 1.0, 0.4)], tune / 65536)
    for label, kernel_tune in (("tune in kernel", tune), ("no tune in kernel", 0)):
        magnitude = {}
        for mode in (9, 10, 11):
            envelope = envelopes(capture, mode, kernel_tune)
            magnitude[mode] = np.mean([abs(complex(*z)) for z in envelope])
        print(f"  {label:18s}  mode 9 {magnitude[9] / magnitude[10]:6.1%}"
              f"  mode 11 {magnitude[11] / magnitude[10]:6.1%}")
    truth = np.exp(2j * math.pi * tune / 65536)
    for mode in (9, 11):
        leaky = fit_capture(capture, mode, 0, cancel=False)
        print(f"  mode {mode} fit without tune in kernel: |lambda| {abs(leaky.ratio):.4f}, "
              f"angle {np.angle(leaky.ratio) / 2 / math.pi:+.4f} turn (mode 10 {np.angle(truth) / 2 / math.pi:+.4f})")
    for mode in (9, 11):
        clean = fit_capture(capture, mode, tune)
        print(f"  mode {mode} fit with tune in kernel: valid {clean.valid}")


def check_gain_bound():
    print("R5: P over silent captures, then a growing mode")
    settings = {"rho": 0xFAE1 / 65536.0, "threshold": 0x10, "p_min": 4, "p_max": 0xFFFF}
    tune = 0x3333
    state = SlotState()
    state.p = 0xFFFF * 2.0 ** -44
    for seed in range(200):
        capture = pure_capture([], tune / 65536, noise=2.0, seed=seed)
        fit_updates(state, cancel_image(envelopes(capture, 20, tune), tune), settings)
    print(f"  200 silent captures, threshold 0x10: P = 0x{round(state.p * 2 ** 44):04X}, valid {state.valid}")
    truth = 1.0012 * np.exp(2j * math.pi * tune / 65536)
    errors = []
    for seed in range(4):
        capture = pure_capture([(20, 40, 1.0012, 0.3 * seed)], tune / 65536, noise=2.0, seed=seed)
        fit_updates(state, cancel_image(envelopes(capture, 20, tune), tune), settings)
        errors.append(abs(state.ratio - truth))
    print("  ratio error after each growing capture: " + ", ".join(f"{e:.4f}" for e in errors))

    settings["threshold"] = 0
    state = SlotState()
    state.p = 0xFFFF * 2.0 ** -44
    peak = 0.0
    for seed in range(200):
        capture = pure_capture([], tune / 65536, noise=2.0, seed=seed)
        fit_updates(state, cancel_image(envelopes(capture, 20, tune), tune), settings)
        peak = max(peak, state.p)
    print(f"  200 noise captures, threshold 0: largest P = 0x{round(peak * 2 ** 44):04X}, "
          f"last 0x{round(state.p * 2 ** 44):04X} (P_MAX 0xFFFF)")


def check_cases(directory):
    print(f"replay of the vectors in {directory}")
    for case in sorted(path for path in Path(directory).iterdir() if (path / "adc.hex").exists()):
        cycles, dac_errors, read_errors = run_case(case)
        print(f"  {case.name:22s} {cycles:7d} cycles  DAC mismatches {dac_errors}  read mismatches {read_errors}")


def main():
    parser = argparse.ArgumentParser(description="Kangasala-CBF reference model.")
    parser.add_argument("--check", action="store_true", help="print the self-check figures")
    parser.add_argument("--run", type=Path, metavar="DIR", help="replay one case directory or a folder of cases")
    args = parser.parse_args()
    if args.check:
        check_counts()
        check_image()
        check_leakage()
        check_gain_bound()
    if args.run:
        if (args.run / "adc.hex").exists():
            cycles, dac_errors, read_errors = run_case(args.run)
            print(f"{args.run.name}: {cycles} cycles, DAC mismatches {dac_errors}, read mismatches {read_errors}")
            return 1 if dac_errors or read_errors else 0
        check_cases(args.run)
    if not (args.check or args.run):
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
