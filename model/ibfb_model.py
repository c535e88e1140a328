# ---------------------------------------------------------------
# ibfb_model.py : bit-exact reference model of Holyoke-IBFB
# ---------------------------------------------------------------

import copy
import os
import re
from collections import Counter

# Sizes
TURN = 512
SLICES = 16
PHASES = 8
PICKUPS = 8
CHANNELS = 4
SAMPLE_BITS = 14

# Filter taps per phase, read from the RTL's package so that both agree
def package_taps():
    package = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "ibfb_pkg.sv")
    with open(package) as text:
        match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text.read())
    if match is None:
        raise RuntimeError("TAPS not found in " + package)
    return int(match.group(1))


TAPS = package_taps()

# Pipeline, in clk_smp edges
SLOT_LEAD = 3
KICK_DELAY = 13
SWAP_DONE_DELAY = 11

# Register map
ID_ADDRESS = 0x0000
CONFIG_ADDRESS = 0x0004
LINK_ADDRESS = 0x0008
CONTROL_ADDRESS = 0x0010
STATUS_ADDRESS = 0x0014
ALIGN_ADDRESS = 0x0018
KICK_ENABLE_ADDRESS = 0x001C
PAGE_BASE = 0x0400
PAGE_SIZE = 0x0400
OBSERVE_BASE = 0x2000
OBSERVE_WORDS = 512

ID_VALUE = 0x1BFB0100
ALL_CHANNELS = (1 << CHANNELS) - 1

ARM_SWAP = 1 << 0
ARM_CAPTURE = 1 << 1

SWAP_ARMED = 1 << 0
MARKER_FAULT = 1 << 1
CAPTURE_BUSY = 1 << 2
CAPTURE_DONE = 1 << 3

# Coefficient page offsets
WEIGHT_A_OFFSET = 0x000
WEIGHT_B_OFFSET = 0x040
SLICE_CONTROL_OFFSET = 0x080
TAP_OFFSET = 0x100
SHIFT_OFFSET = 0x200
GAIN_OFFSET = 0x204
LIMIT_OFFSET = 0x208


# ---------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def clamp(value, low, high):
    return min(max(value, low), high)


def sat20(value):
    return clamp(value, -(1 << 19), (1 << 19) - 1)


def combine(wa0, wb0, wa1, wb1, a, b, a_last, b_last):
    total = wa0 * a + wb0 * b + wa1 * a_last + wb1 * b_last
    return (total + (1 << 13)) >> 14


def filter_output(taps, recent_y):
    acc = sum(tap * y for tap, y in zip(taps, recent_y))
    return sat20((acc + (1 << 13)) >> 14)


def notch_update(f, r, shift):
    d = (f << 12) - r
    return d, r + (d >> shift)


def gain_output(e, gain, limit):
    v = (e * gain + (1 << 23)) >> 24
    return clamp(v, -limit, limit)


# ---------------------------------------------------------------
# Coefficients
# ---------------------------------------------------------------

class SliceCoefficients:

    def __init__(self):
        self.wa0 = 0
        self.wb0 = 0
        self.wa1 = 0
        self.wb1 = 0
        self.phase = 0
        self.history_offset = 0
        self.notch_offset = 0


class ChannelCoefficients:

    def __init__(self, taps=TAPS):
        self.tap_count = taps
        self.slices = [SliceCoefficients() for _ in range(SLICES)]
        self.taps = [[0] * taps for _ in range(PHASES)]
        self.notch_shift = 0
        self.gain = 0
        self.limit = 0

    def copy(self):
        return copy.deepcopy(self)

    def words(self):
        result = []
        for s, piece in enumerate(self.slices):
            result.append((WEIGHT_A_OFFSET + 4 * s, unsigned(piece.wa0, 16) | unsigned(piece.wa1, 16) << 16))
        for s, piece in enumerate(self.slices):
            result.append((WEIGHT_B_OFFSET + 4 * s, unsigned(piece.wb0, 16) | unsigned(piece.wb1, 16) << 16))
        for s, piece in enumerate(self.slices):
            control = piece.phase | piece.history_offset << 8 | unsigned(piece.notch_offset, 5) << 16
            result.append((SLICE_CONTROL_OFFSET + 4 * s, control))
        for p in range(PHASES):
            for k in range(self.tap_count):
                result.append((TAP_OFFSET + 4 * (8 * p + k), unsigned(self.taps[p][k], 16)))
        result.append((SHIFT_OFFSET, self.notch_shift))
        result.append((GAIN_OFFSET, unsigned(self.gain, 16)))
        result.append((LIMIT_OFFSET, self.limit))
        return result

    def read(self, offset):
        for word_offset, data in self.words():
            if word_offset == offset:
                return data
        return None

    def write(self, offset, data):
        if offset < 0x0C0:
            s = (offset % 0x040) // 4
            piece = self.slices[s]
            if offset < WEIGHT_B_OFFSET:
                piece.wa0 = signed(data, 16)
                piece.wa1 = signed(data >> 16, 16)
            elif offset < SLICE_CONTROL_OFFSET:
                piece.wb0 = signed(data, 16)
                piece.wb1 = signed(data >> 16, 16)
            else:
                piece.phase = data & 0x7
                piece.history_offset = (data >> 8) & 0xF
                piece.notch_offset = signed(data >> 16, 5)
            return True
        if TAP_OFFSET <= offset < SHIFT_OFFSET:
            index = (offset - TAP_OFFSET) // 4
            p, k = divmod(index, 8)
            if k >= self.tap_count:
                return False
            self.taps[p][k] = signed(data, 16)
            return True
        if offset == SHIFT_OFFSET:
            self.notch_shift = data & 0xF
            return True
        if offset == GAIN_OFFSET:
            self.gain = signed(data, 16)
            return True
        if offset == LIMIT_OFFSET:
            self.limit = data & 0x7FFF
            return True
        return False


# ---------------------------------------------------------------
# Channel
# ---------------------------------------------------------------

class Channel:

    def __init__(self, taps=TAPS):
        self.active = ChannelCoefficients(taps)
        self.history = [(0, 0, 0)] * TURN
        self.notch = [0] * TURN
        self.recent_y = [0] * taps
        self.previous_slot = None
        self.priming_left = 0
        self.stats = Counter()

    def step(self, slot, swap_set, valid, a, b):
        if swap_set is not None:
            self.active = swap_set.copy()
        coefficients = self.active
        piece = coefficients.slices[slot % SLICES]

        # slot sequence and priming
        if self.previous_slot is None or slot != (self.previous_slot + 1) % TURN:
            self.priming_left = TURN
            self.stats["break"] += 1
        self.previous_slot = slot
        priming = self.priming_left > 0
        if priming:
            self.priming_left -= 1

        # combiner and history
        if not valid:
            a = 0
            b = 0
        if priming:
            a_last = 0
            b_last = 0
        else:
            _, a_last, b_last = self.history[(slot + piece.history_offset) % TURN]
        self.history[slot] = (valid, a, b)
        y = combine(piece.wa0, piece.wb0, piece.wa1, piece.wb1, a, b, a_last, b_last)

        # filter
        self.recent_y = [y] + self.recent_y[:-1]
        f = filter_output(coefficients.taps[piece.phase], self.recent_y)

        # notch
        if priming:
            r = 0
        else:
            r = self.notch[(slot + piece.notch_offset) % TURN]
        e, r_new = notch_update(f, r, coefficients.notch_shift)
        self.notch[slot] = r_new if valid else r

        # gain
        kick_valid = 1 if valid and not priming else 0
        kick = gain_output(e, coefficients.gain, coefficients.limit) if kick_valid else 0
        self._count(kick_valid, y, f, e, kick, coefficients)
        return kick_valid, kick

    def _count(self, kick_valid, y, f, e, kick, coefficients):
        stats = self.stats
        stats["slices"] += 1
        stats["y_max"] = max(stats["y_max"], y)
        stats["y_min"] = min(stats["y_min"], y)
        stats["f_max"] = max(stats["f_max"], f)
        stats["f_min"] = min(stats["f_min"], f)
        if not kick_valid:
            return
        stats["kicks"] += 1
        v = (e * coefficients.gain + (1 << 23)) >> 24
        if v > coefficients.limit:
            stats["clamp_high"] += 1
        if v < -coefficients.limit:
            stats["clamp_low"] += 1


# ---------------------------------------------------------------
# Channel partition at its ports
# ---------------------------------------------------------------

# Port timing of ibfb_channel, in clk_smp edges
PAIR_LAG = 3
CHANNEL_KICK_DELAY = 10
CHANNEL_SWAP_DONE_DELAY = 13


class ChannelPortInputs:

    def __init__(self, reset_n=1, slot=0, swap=0, valid=0, a=0, b=0,
                 select=0, write=0, address=0, data=0):
        self.reset_n = reset_n
        self.slot = slot
        self.swap = swap
        self.valid = valid
        self.a = a
        self.b = b
        self.select = select
        self.write = write
        self.address = address
        self.data = data


class ChannelPortOutputs:

    def __init__(self, kick_valid=0, kick=0, swap_done=0, read_data=0):
        self.kick_valid = kick_valid
        self.kick = kick
        self.swap_done = swap_done
        self.read_data = read_data

    def word(self):
        return (self.kick_valid << 49 | unsigned(self.kick, 16) << 33
                | self.swap_done << 32 | self.read_data)


def channel_read_word(shadow, address):
    data = shadow.read(4 * address)
    return 0 if data is None else data


# One call of clock() is one clk_smp edge. The inputs are those captured on
# the edge, and the outputs are those that the edge launches. rst_smp_n acts
# at once when it falls and is released through the two-stage synchronizer,
# so the third edge with it high is the first that captures the other ports.
class ChannelPorts:

    def __init__(self, taps=TAPS):
        self.tap_count = taps
        self.channel = Channel(taps)
        self.first_stage = 0
        self.second_stage = 0
        self.edge = -1
        self.capture_edges = []
        self._clear()

    def _clear(self):
        history = self.channel.history
        notch = self.channel.notch
        self.channel = Channel(self.tap_count)
        self.channel.history = history
        self.channel.notch = notch
        self.shadow = ChannelCoefficients(self.tap_count)
        self.access = None
        self.slots = {}
        self.results = {}
        self.swap_done_edges = set()
        self.read_data = 0

    def clock(self, inputs):
        self.edge += 1
        k = self.edge
        if not inputs.reset_n:
            self.first_stage = 0
            self.second_stage = 0
            self._clear()
            return ChannelPortOutputs()

        running = self.second_stage
        self.second_stage = self.first_stage
        self.first_stage = 1
        if running:
            self.capture_edges.append(k)
            self._registers(inputs)
            self._slice(k, inputs)

        kick_valid, kick = self.results.pop(k, (0, 0))
        swap_done = 1 if k in self.swap_done_edges else 0
        self.swap_done_edges.discard(k)
        return ChannelPortOutputs(kick_valid, kick, swap_done, self.read_data)

    def _registers(self, inputs):
        # the access captured on the previous edge acts on this one
        if self.access is not None:
            write, address, data = self.access
            if write:
                self.shadow.write(4 * address, data)
            else:
                self.read_data = channel_read_word(self.shadow, address)
        self.access = None
        if inputs.select:
            self.access = (inputs.write, inputs.address & 0xFF, inputs.data & 0xFFFFFFFF)

    def _slice(self, k, inputs):
        # The swapping slice loads the shadow copy as it stands after this
        # edge's write, field by field over the following edges. Page writes
        # stay away until swap_done, so one snapshot stands for every field.
        swap_set = self.shadow.copy() if inputs.swap else None
        self.slots[k] = (inputs.slot % TURN, swap_set)
        if inputs.swap:
            self.swap_done_edges.add(k + CHANNEL_SWAP_DONE_DELAY)

        # Pairs captured before the first slot belong to slices left over
        # from reset, which prime with zero coefficients and feed zero into
        # the filter, like the model's cleared delay line.
        lead = self.slots.pop(k - PAIR_LAG, None)
        if lead is None:
            return
        slot, swap_set = lead
        result = self.channel.step(slot, swap_set, inputs.valid, inputs.a, inputs.b)
        self.results[k + CHANNEL_KICK_DELAY] = result


# ---------------------------------------------------------------
# Block at the pins
# ---------------------------------------------------------------

# Edge 0 captures the first line of a case. Before it the pipeline holds
# zero samples with valid low, the SRAMs and the filter hold zero, and a
# marker was captured on edge -1, so pair 3 is slot 0. The slots of pairs
# 0 to 2 are unknown, so those pairs must be invalid.
class IbfbModel:

    def __init__(self, taps=TAPS):
        self.tap_count = taps
        self.align = [0] * PICKUPS
        self.kick_enable = ALL_CHANNELS
        self.enable_in_force = ALL_CHANNELS
        self.shadow = [ChannelCoefficients(taps) for _ in range(CHANNELS)]
        self.channels = [Channel(taps) for _ in range(CHANNELS)]

        self.swap_armed = False
        self.swap_sent = False
        self.marker_fault = False
        self.capture_busy = False
        self.capture_done = False
        self.capture_started = False
        self.capture_count = 0
        self.observe = [[None] * OBSERVE_WORDS for _ in range(2)]

        # ahb_hrdata, and each channel's read data register
        self.read_data = 0
        self.channel_read_data = [0] * CHANNELS

        self.edge = -1
        self.lines = {-1: (1, 0, 0)}
        self.slots = {}
        self.swaps = {}
        self.results = {}

        self.boundary_lines = []
        self.fault_lines = []
        self.swap_lines = []
        self.capture_lines = []
        self.status_trace = []

    # -----------------------------------------------------------
    # Registers
    # -----------------------------------------------------------

    def status(self):
        value = 0
        if self.swap_armed:
            value |= SWAP_ARMED
        if self.marker_fault:
            value |= MARKER_FAULT
        if self.capture_busy:
            value |= CAPTURE_BUSY
        if self.capture_done:
            value |= CAPTURE_DONE
        return value

    def _page(self, address):
        if PAGE_BASE <= address < PAGE_BASE + CHANNELS * PAGE_SIZE:
            return (address - PAGE_BASE) // PAGE_SIZE, (address - PAGE_BASE) % PAGE_SIZE
        return None, None

    def read(self, address):
        ok, data = self._read(address)
        if ok and data is not None:
            self.read_data = data
            channel, _ = self._page(address)
            if channel is not None:
                self.channel_read_data[channel] = data
        return ok, data

    def _read(self, address):
        if address % 4:
            return False, 0
        if address == ID_ADDRESS:
            return True, ID_VALUE
        if address == CONFIG_ADDRESS:
            return True, self.tap_count | CHANNELS << 4
        if address == LINK_ADDRESS:
            return True, 0
        if address == CONTROL_ADDRESS:
            return True, 0
        if address == STATUS_ADDRESS:
            return True, self.status()
        if address == ALIGN_ADDRESS:
            return True, sum(a << (2 * p) for p, a in enumerate(self.align))
        if address == KICK_ENABLE_ADDRESS:
            return True, self.kick_enable
        channel, offset = self._page(address)
        if channel is not None:
            data = self.shadow[channel].read(offset)
            return data is not None, data or 0
        if OBSERVE_BASE <= address < OBSERVE_BASE + 2 * OBSERVE_WORDS * 4:
            index = (address - OBSERVE_BASE) // 4
            return True, self.observe[index // OBSERVE_WORDS][index % OBSERVE_WORDS]
        return False, 0

    # An OKAY write leaves on ahb_hrdata the word that the register side
    # returned. That is zero for CONTROL, the value before the write for
    # STATUS, ALIGN and KICK_ENABLE, and the channel's last page read for a
    # page word.
    def write(self, address, data):
        channel, _ = self._page(address)
        if channel is not None:
            bus = self.channel_read_data[channel]
        elif address in (STATUS_ADDRESS, ALIGN_ADDRESS, KICK_ENABLE_ADDRESS):
            bus = self._read(address)[1]
        else:
            bus = 0
        ok = self._write(address, data)
        if ok:
            self.read_data = bus
        return ok

    def _write(self, address, data):
        if address % 4:
            return False
        if address == CONTROL_ADDRESS:
            if data & ARM_SWAP and not self.swap_armed:
                self.swap_armed = True
            if data & ARM_CAPTURE and not self.capture_busy:
                self.capture_busy = True
                self.capture_done = False
                self.capture_started = False
                self.capture_count = 0
            return True
        if address == STATUS_ADDRESS:
            if data & MARKER_FAULT:
                self.marker_fault = False
            return True
        if address == ALIGN_ADDRESS:
            self.align = [(data >> (2 * p)) & 3 for p in range(PICKUPS)]
            return True
        if address == KICK_ENABLE_ADDRESS:
            self.kick_enable = data & ALL_CHANNELS
            return True
        channel, offset = self._page(address)
        if channel is not None:
            if self.swap_armed:
                return False
            probe = self.shadow[channel].copy()
            if not probe.write(offset, data):
                return False
            self.shadow[channel] = probe
            return True
        return False

    def settle(self):
        # The free-running counter takes an armed swap within a turn
        # while the preamble waits, so the model loads it at once.
        if self.swap_armed:
            for channel, shadow in zip(self.channels, self.shadow):
                channel.active = shadow.copy()
            self.swap_armed = False

    # -----------------------------------------------------------
    # Clock
    # -----------------------------------------------------------

    # A write between the calls for edges k - 1 and k is taken by the register
    # side on edge k - 1. A KICK_ENABLE write just before the call whose kick
    # is that of slot 0 (edge B) is therefore taken on B - 1 and governs the
    # turn that starts at B. A write just after that call is taken on B and
    # governs the next turn.
    def clock(self, marker, valid, data):
        self.edge += 1
        k = self.edge
        self.lines[k] = (marker, valid, data)
        self._sequence(k)
        self._pair(k)
        kick_valid, kick_data = self._kick(k)
        self._capture(k, kick_valid, kick_data)
        if self.swap_sent and k - SWAP_DONE_DELAY in self.swaps:
            self.swap_armed = False
            self.swap_sent = False
        self.status_trace.append(self.status())
        return self._pins(k, kick_valid, kick_data)

    def _sequence(self, k):
        # edge k launches the slot of pair k + 3 from the marker on line k - 1
        marker = self.lines.get(k - 1, (0, 0, 0))[0]
        current = self.slots.get(k + SLOT_LEAD - 1)
        if marker:
            if current is not None and current != TURN - 1:
                self.marker_fault = True
                self.fault_lines.append(k - 1)
            slot = 0
        elif current is None:
            slot = None
        else:
            slot = (current + 1) % TURN
        pair = k + SLOT_LEAD
        self.slots[pair] = slot
        if slot == 0:
            self.boundary_lines.append(k - 1)
            if self.swap_armed and not self.swap_sent:
                self.swaps[pair] = [shadow.copy() for shadow in self.shadow]
                self.swap_sent = True
                self.swap_lines.append(k - 1)

    def _pickup(self, k, p):
        _, valid, data = self.lines.get(k - 1 - self.align[p], (0, 0, 0))
        sample = signed(data >> (SAMPLE_BITS * p), SAMPLE_BITS)
        return valid, sample

    def _pair(self, k):
        slot = self.slots.get(k)
        swap = self.swaps.get(k)
        results = []
        for c, channel in enumerate(self.channels):
            valid_a, a = self._pickup(k, 2 * c)
            valid_b, b = self._pickup(k, 2 * c + 1)
            valid = valid_a & valid_b
            if slot is None:
                if valid:
                    raise ValueError(f"pair {k} of channel {c} is valid before the first known slot")
                results.append((0, 0))
                continue
            swap_set = swap[c] if swap is not None else None
            results.append(channel.step(slot, swap_set, valid, a, b))
        self.results[k] = results

    def _kick(self, k):
        results = self.results.pop(k - KICK_DELAY, [(0, 0)] * CHANNELS)
        kick_valid = 0
        kick_data = 0
        for c, (valid, kick) in enumerate(results):
            kick_valid |= valid << c
            kick_data |= unsigned(kick, 16) << (16 * c)
        return kick_valid, kick_data

    def _pins(self, k, kick_valid, kick_data):
        if self.slots.get(k - KICK_DELAY) == 0:
            self.enable_in_force = self.kick_enable
        data_mask = 0
        for c in range(CHANNELS):
            if self.enable_in_force >> c & 1:
                data_mask |= 0xFFFF << (16 * c)
        return kick_valid & self.enable_in_force, kick_data & data_mask

    def _capture(self, k, kick_valid, kick_data):
        slot = self.slots.get(k - KICK_DELAY)
        if slot == 0:
            self.capture_lines.append(k)
        if not self.capture_busy:
            return
        if not self.capture_started:
            if slot != 0:
                return
            self.capture_started = True
        self.observe[0][slot] = kick_data & 0xFFFFFFFF
        self.observe[1][slot] = kick_data >> 32
        self.capture_count += 1
        if self.capture_count == OBSERVE_WORDS:
            self.capture_busy = False
            self.capture_done = True
