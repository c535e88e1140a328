#!/usr/bin/env python3
# ---------------------------------------------------------------
# test_model.py : hand-computed checks of the reference model
# ---------------------------------------------------------------

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ibfb_model as model


# ---------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------

def unit_set(notch_offset=0, shift=4):
    coefficients = model.ChannelCoefficients()
    for piece in coefficients.slices:
        piece.wa0 = 1 << 14
        piece.notch_offset = notch_offset
    for row in coefficients.taps:
        row[0] = 1 << 14
    coefficients.notch_shift = shift
    coefficients.gain = 1 << 12
    coefficients.limit = 32767
    return coefficients


def loaded_model(align):
    ibfb = model.IbfbModel()
    for c in range(model.CHANNELS):
        for offset, data in unit_set().words():
            assert ibfb.write(model.PAGE_BASE + c * model.PAGE_SIZE + offset, data)
    assert ibfb.write(model.CONTROL_ADDRESS, model.ARM_SWAP)
    ibfb.settle()
    assert ibfb.write(model.ALIGN_ADDRESS, sum(a << (2 * p) for p, a in enumerate(align)))
    return ibfb


def run_lines(ibfb, count, markers=(), impulse=None, valid=1):
    kicks = []
    for line in range(count):
        data = 0
        if impulse is not None and line == impulse[0]:
            data = model.unsigned(impulse[2], 14) << (14 * impulse[1])
        marker = 1 if line == 0 or line in markers else 0
        kicks.append(ibfb.clock(marker, valid, data))
    return kicks


def channel_kick(kicks, line, channel):
    valid, data = kicks[line]
    return (valid >> channel) & 1, model.signed(data >> (16 * channel), 16)


def run_noise(ibfb, count, enables=None, markers=(), capture_line=None):
    rng = random.Random(5)
    enables = enables or {}
    kicks = []
    for line in range(count):
        if line in enables:
            assert ibfb.write(model.KICK_ENABLE_ADDRESS, enables[line])
        if line == capture_line:
            assert ibfb.write(model.CONTROL_ADDRESS, model.ARM_CAPTURE)
        data = 0
        for p in range(model.PICKUPS):
            data |= model.unsigned(rng.randint(-4000, 4000), 14) << (14 * p)
        marker = 1 if line == 0 or line in markers else 0
        kicks.append(ibfb.clock(marker, 1, data))
    return kicks


def enabled_kicks(count, **options):
    return run_noise(loaded_model([3] * 8), count, **options)


# ---------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------

def test_combiner_rounding():
    # sum = 2^13 is half an LSB and rounds up, -2^13 rounds to zero
    assert model.combine(8192, 0, 0, 0, 1, 0, 0, 0) == 1
    assert model.combine(8191, 0, 0, 0, 1, 0, 0, 0) == 0
    assert model.combine(8192, 0, 0, 0, -1, 0, 0, 0) == 0
    assert model.combine(8193, 0, 0, 0, -1, 0, 0, 0) == -1

    # 1638400 - 57344 - 163840 + 3 = 1417219, 1425411 / 16384 = 87.0001
    assert model.combine(16384, -8192, 4096, 1, 100, 7, -40, 3) == 87

    # largest and smallest y
    assert model.combine(-32768, -32768, -32768, -32768, -8192, -8192, -8192, -8192) == 65536
    assert model.combine(32767, 32767, 32767, 32767, -8192, -8192, -8192, -8192) == -65534


def test_filter_saturation():
    assert model.sat20(524287) == 524287
    assert model.sat20(524288) == 524287
    assert model.sat20(-524288) == -524288
    assert model.sat20(-524289) == -524288

    # one tap of 1.0 passes y, and y = 2^19 clips
    assert model.filter_output([16384], [524287]) == 524287
    assert model.filter_output([16384], [524288]) == 524287
    assert model.filter_output([16384], [-524289]) == -524288

    # five taps of -2.0 on y = -65534 give 655340, which clips
    assert model.filter_output([-32768] * 5, [-65534] * 5) == 524287

    # four taps stay inside: 4 * 65534 * 2 = 524272
    assert model.filter_output([-32768] * 4, [-65534] * 4) == 524272
    assert model.filter_output([-32768] * 4, [65536] * 4) == -524288


def test_notch_update():
    # m = 0 replaces the state with f << 12
    assert model.notch_update(100, 5000, 0) == (404600, 409600)
    assert model.notch_update(-7, 123456, 0) == (-28672 - 123456, -28672)

    # m = 15 shifts 12288 to 0, and -4096 rounds down to -1
    assert model.notch_update(3, 0, 15) == (12288, 0)
    assert model.notch_update(-1, 0, 15) == (-4096, -1)
    assert model.notch_update(0, -1, 15) == (1, -1)
    assert model.notch_update(-8, 4096, 15) == (-36864, 4094)


def test_kick_clamp():
    # e = 1000 << 12 with g = 1.0 gives v = 1000
    assert model.gain_output(1000 << 12, 4096, 32767) == 1000
    assert model.gain_output(1000 << 12, 4096, 1000) == 1000
    assert model.gain_output(1000 << 12, 4096, 999) == 999
    assert model.gain_output(-1000 << 12, 4096, 10) == -10
    assert model.gain_output(-1000 << 12, 4096, 32767) == -1000
    assert model.gain_output(1000 << 12, 4096, 0) == 0

    # half an LSB rounds up
    assert model.gain_output(2048, 4096, 100) == 1
    assert model.gain_output(2047, 4096, 100) == 0
    assert model.gain_output(-2048, 4096, 100) == 0
    assert model.gain_output(-2049, 4096, 100) == -1

    # full-scale e and g = 8 clamp to the largest limit
    assert model.gain_output(-(1 << 32), 32767, 32767) == -32767


# ---------------------------------------------------------------
# Timing
# ---------------------------------------------------------------

def impulse_line(align):
    ibfb = loaded_model(align)
    kicks = run_lines(ibfb, 1200, markers=(512,), impulse=(700, 0, 1000))
    changed = [line for line in range(len(kicks)) if kicks[line][1]]
    assert changed, "the impulse changes no kick"
    assert channel_kick(kicks, changed[0], 0) == (1, 1000)
    return changed[0]


def test_latency_alignment_3():
    # N = 17 edges from capture to the kick output register
    assert impulse_line([3] * 8) == 717


def test_latency_alignment_0():
    # N = 14 for pickup A at alignment 0
    assert impulse_line([0] + [3] * 7) == 714


# ---------------------------------------------------------------
# Priming and invalid slices
# ---------------------------------------------------------------

def test_priming_after_break():
    ibfb = loaded_model([3] * 8)
    kicks = run_lines(ibfb, 1500, markers=(512, 800))
    valid = [kick_valid == 0xF for kick_valid, _ in kicks]

    # line 0 starts priming at pair 4, kicks from pair 516 on line 529
    assert not any(valid[:529])
    assert all(valid[529:817])

    # the early marker on line 800 marks pair 804, on kick line 817
    assert not any(valid[817:817 + 512])
    assert valid[817 + 512]
    assert ibfb.marker_fault


def test_priming_restart():
    # a second break 100 slices into priming starts the count again
    ibfb = loaded_model([3] * 8)
    kicks = run_lines(ibfb, 800, markers=(100,))
    valid = [kick_valid == 0xF for kick_valid, _ in kicks]
    assert not any(valid[:117 + 512])
    assert valid[117 + 512]


def test_invalid_slice_writes_r_back():
    channel = model.Channel()
    channel.active = unit_set(notch_offset=-1, shift=1)

    # priming: r = 0, so every slot gets (100 << 12) >> 1 = 204800
    channel.notch[5] = 12345
    for slot in range(model.TURN):
        channel.step(slot, None, 1, 100, 0)
    assert channel.notch == [204800] * model.TURN

    # slot 0 reads slot 511: 204800 + (409600 - 204800) / 2 = 307200
    assert channel.step(0, None, 1, 100, 0) == (1, 50)
    assert channel.notch[0] == 307200

    # invalid slot 1 reads slot 0 and writes the same 307200 to slot 1
    assert channel.step(1, None, 0, 100, 0) == (0, 0)
    assert channel.notch[1] == 307200

    # slot 2 then reads 307200: 307200 + 102400 / 2 = 358400
    assert channel.step(2, None, 1, 100, 0) == (1, 25)
    assert channel.notch[2] == 358400


def test_invalid_priming_slice_writes_zero():
    channel = model.Channel()
    channel.active = unit_set()
    channel.notch[7] = 12345
    channel.history[7] = (1, 55, 66)
    assert channel.step(7, None, 0, 100, 200) == (0, 0)
    assert channel.notch[7] == 0
    assert channel.history[7] == (0, 0, 0)


# ---------------------------------------------------------------
# Registers
# ---------------------------------------------------------------

def test_shadow_write_while_armed():
    ibfb = model.IbfbModel()
    gain = model.PAGE_BASE + model.GAIN_OFFSET
    assert ibfb.write(gain, 0x1234)
    assert ibfb.write(model.CONTROL_ADDRESS, model.ARM_SWAP)
    assert not ibfb.write(gain, 0x4321)
    assert ibfb.read(gain) == (True, 0x1234)
    ibfb.settle()
    assert ibfb.channels[0].active.gain == 0x1234
    assert not ibfb.write(model.PAGE_BASE + model.TAP_OFFSET + 4 * model.TAPS, 1)


def test_read_data_after_writes():
    ibfb = model.IbfbModel()
    gain = model.PAGE_BASE + model.PAGE_SIZE + model.GAIN_OFFSET
    limit = model.PAGE_BASE + model.PAGE_SIZE + model.LIMIT_OFFSET
    assert ibfb.read_data == 0
    assert ibfb.write(gain, 0x1234)
    assert ibfb.read_data == 0
    assert ibfb.read(limit) == (True, 0)
    assert ibfb.read(gain) == (True, 0x1234)
    assert ibfb.read(model.ID_ADDRESS) == (True, model.ID_VALUE)
    assert ibfb.write(limit, 0x0777)
    assert ibfb.read_data == 0x1234
    assert ibfb.write(model.ALIGN_ADDRESS, 0xE4)
    assert ibfb.write(model.ALIGN_ADDRESS, 0x1B)
    assert ibfb.read_data == 0xE4
    assert ibfb.write(model.CONTROL_ADDRESS, model.ARM_SWAP)
    assert ibfb.read_data == 0
    assert not ibfb.write(gain, 0x4321)
    assert ibfb.read_data == 0
    assert ibfb.write(model.STATUS_ADDRESS, model.MARKER_FAULT)
    assert ibfb.read_data == model.SWAP_ARMED


# ---------------------------------------------------------------
# Kick enable
# ---------------------------------------------------------------

# With the marker on line 0 only, slot 0 reaches the kick pins on edges 17,
# 529, 1041 and 1553, and the first turn of valid kicks starts on 529.
TURN_START = 1041
NEXT_TURN_START = TURN_START + model.TURN


def test_kick_enable_reset_and_readback():
    ibfb = model.IbfbModel()
    assert ibfb.read(model.KICK_ENABLE_ADDRESS) == (True, 0xF)
    assert ibfb.write(model.KICK_ENABLE_ADDRESS, 0x5)
    assert ibfb.read_data == 0xF
    assert ibfb.read(model.KICK_ENABLE_ADDRESS) == (True, 0x5)
    assert ibfb.write(model.KICK_ENABLE_ADDRESS, 0xFFFFFFF2)
    assert ibfb.read_data == 0x5
    assert ibfb.read(model.KICK_ENABLE_ADDRESS) == (True, 0x2)
    assert ibfb.read(model.ID_ADDRESS) == (True, 0x1BFB0100)


def test_kick_enable_read_is_not_the_enable_in_force():
    ibfb = loaded_model([3] * 8)
    run_noise(ibfb, TURN_START - 100, enables={700: 0x3})
    assert ibfb.read(model.KICK_ENABLE_ADDRESS) == (True, 0x3)
    assert ibfb.enable_in_force == 0xF


def test_kick_enable_write_before_boundary():
    # written just before the call for edge B, so taken on B - 1
    reference = enabled_kicks(NEXT_TURN_START + 20)
    ibfb = loaded_model([3] * 8)
    kicks = run_noise(ibfb, NEXT_TURN_START + 20, enables={TURN_START: 0xE})
    assert TURN_START in ibfb.capture_lines
    assert kicks[TURN_START - 1] == reference[TURN_START - 1]
    assert channel_kick(kicks, TURN_START - 1, 0)[0] == 1
    for line in range(TURN_START, len(kicks)):
        assert channel_kick(kicks, line, 0) == (0, 0), line
        for c in range(1, model.CHANNELS):
            assert channel_kick(kicks, line, c) == channel_kick(reference, line, c), line


def test_kick_enable_write_on_boundary():
    # written just after the call for edge B, so taken on B itself
    reference = enabled_kicks(NEXT_TURN_START + 20)
    ibfb = loaded_model([3] * 8)
    kicks = run_noise(ibfb, NEXT_TURN_START + 20, enables={TURN_START + 1: 0xE})
    assert NEXT_TURN_START in ibfb.capture_lines
    assert kicks[:NEXT_TURN_START] == reference[:NEXT_TURN_START]
    for line in range(NEXT_TURN_START, len(kicks)):
        assert channel_kick(kicks, line, 0) == (0, 0), line


def test_kick_enable_disabled_turn():
    # On-time markers make these boundaries marker restarts. Channel 2 is
    # off for one whole turn although both writes fall inside turns.
    markers = range(512, 2560, 512)
    reference = enabled_kicks(2100, markers=markers)
    ibfb = loaded_model([3] * 8)
    kicks = run_noise(ibfb, 2100, markers=markers, enables={900: 0xB, 1300: 0xF})
    assert ibfb.fault_lines == [0]
    for line in range(len(kicks)):
        for c in range(model.CHANNELS):
            if c == 2 and TURN_START <= line < NEXT_TURN_START:
                assert channel_kick(kicks, line, c) == (0, 0), line
            else:
                assert channel_kick(kicks, line, c) == channel_kick(reference, line, c), (line, c)
    assert any(channel_kick(reference, line, 2)[1] for line in range(TURN_START, NEXT_TURN_START))
    assert any(channel_kick(kicks, line, 2)[1] for line in range(NEXT_TURN_START, 2100))


def test_capture_records_computed_kicks():
    # every channel off from the first boundary on, capture armed mid-turn
    reference = enabled_kicks(NEXT_TURN_START + model.TURN + 10)
    ibfb = loaded_model([3] * 8)
    kicks = run_noise(ibfb, NEXT_TURN_START + model.TURN + 10, enables={0: 0x0}, capture_line=1200)
    assert all(kick == (0, 0) for kick in kicks[17:])
    assert ibfb.capture_done
    for s in range(model.TURN):
        valid, data = reference[NEXT_TURN_START + s]
        assert valid == 0xF
        assert ibfb.read(model.OBSERVE_BASE + 4 * s) == (True, data & 0xFFFFFFFF)
        assert ibfb.read(model.OBSERVE_BASE + 4 * (model.TURN + s)) == (True, data >> 32)
    assert any(ibfb.observe[0]) and any(ibfb.observe[1])


# ---------------------------------------------------------------
# Channel partition at its ports
# ---------------------------------------------------------------

def channel_line(slot, **fields):
    return model.ChannelPortInputs(slot=slot % model.TURN, **fields)


def released_channel(reset_lines=4):
    ports = model.ChannelPorts()
    for _ in range(reset_lines):
        ports.clock(model.ChannelPortInputs(reset_n=0))
    return ports


def test_channel_release_edge():
    # rst_smp_n rises before edge 4; edge 6 is the first that captures, and
    # with valid pairs on a running count the first kick_valid is edge 4 + 527
    ports = released_channel()
    outputs = [ports.clock(channel_line(edge, valid=1, a=100, b=-100)) for edge in range(4, 1200)]
    assert ports.capture_edges[0] == 6
    first = next(index for index, output in enumerate(outputs) if output.kick_valid) + 4
    assert first == 4 + 527
    assert all(output.kick == 0 for output in outputs)


def test_channel_reset_clears_at_once():
    ports = released_channel()
    for edge in range(4, 700):
        output = ports.clock(channel_line(edge, valid=1, select=edge == 100, write=1, address=0x81, data=7))
    assert output.kick_valid
    assert ports.clock(channel_line(0, reset_n=0)).word() == 0
    assert ports.shadow.gain == 0


def test_channel_field_words():
    # every word of the address field written with its own data, then read
    ports = released_channel()
    edge = 4
    for _ in range(4):
        ports.clock(channel_line(edge))
        edge += 1
    for address in range(256):
        ports.clock(channel_line(edge, select=1, write=1, address=address, data=0xA5000000 | address << 8 | address))
        edge += 1
    reads = {}
    for address in range(256):
        ports.clock(channel_line(edge, select=1, write=0, address=address))
        reads[address] = ports.clock(channel_line(edge + 1)).read_data
        edge += 2
    for address in range(256):
        data = 0xA5000000 | address << 8 | address
        if address < 0x20:
            expected = data
        elif address < 0x30:
            expected = data & 0x001F0F07
        elif 0x40 <= address < 0x80 and address % 8 < model.TAPS:
            expected = data & 0xFFFF
        elif address == 0x80:
            expected = data & 0xF
        elif address == 0x81:
            expected = data & 0xFFFF
        elif address == 0x82:
            expected = data & 0x7FFF
        else:
            expected = 0
        assert reads[address] == expected, hex(address)


def test_channel_read_after_write():
    # a read captured on the edge after a write returns the new word
    ports = released_channel()
    for edge in range(4, 8):
        ports.clock(channel_line(edge))
    ports.clock(channel_line(8, select=1, write=1, address=0x82, data=0x12345))
    ports.clock(channel_line(9, select=1, write=0, address=0x82))
    assert ports.clock(channel_line(10)).read_data == 0x2345
    assert ports.clock(channel_line(11)).read_data == 0x2345


def test_channel_kick_and_swap_done_timing():
    # unit set swapped with slot 0 on edge 516, impulse pair on edge 900:
    # swap_done on edge 529, kick on edge 910
    coefficients = unit_set()
    ports = released_channel()
    edge = 4
    outputs = {}
    writes = list(coefficients.words())
    while edge < 1000:
        fields = {}
        if 10 <= edge < 10 + len(writes):
            offset, data = writes[edge - 10]
            fields = dict(select=1, write=1, address=offset // 4, data=data)
        slot = edge - 4
        outputs[edge] = ports.clock(channel_line(slot, swap=int(edge == 516), valid=1,
                                                  a=1000 if edge == 900 else 0, **fields))
        edge += 1
    assert [e for e, output in outputs.items() if output.swap_done] == [516 + 13]
    assert [e for e, output in outputs.items() if output.kick] == [910]
    assert outputs[910].kick == 1000


# ---------------------------------------------------------------
# Without pytest
# ---------------------------------------------------------------

def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
