import os
import random
import sys
import zlib

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import thames_model as tm


# crc-32 and fcs
def test_crc_check_value():
    assert tm.crc32(b"123456789") == 0xCBF43926


def test_crc_matches_zlib():
    rng = random.Random(1)
    for length in (0, 1, 7, 60, 1514):
        data = bytes(rng.getrandbits(8) for _ in range(length))
        assert tm.crc32(data) == zlib.crc32(data)


def test_fcs_residue():
    frame = bytes(range(60))
    good = frame + tm.fcs_bytes(frame)
    assert tm.crc32(good) == tm.CRC_RESIDUE == 0x2144DF1C
    assert tm.fcs_good(good)
    inverted = frame + tm.fcs_bytes(frame, inverted=True)
    assert not tm.fcs_good(inverted)
    assert int.from_bytes(inverted[-4:], "little") == tm.crc32(frame) ^ 0xFFFFFFFF
    damaged = bytearray(good)
    damaged[30] ^= 0x04
    assert not tm.fcs_good(bytes(damaged))


def test_fcs_sent_least_significant_byte_first():
    frame = b"123456789"
    assert tm.fcs_bytes(frame) == bytes([0x26, 0x39, 0xF4, 0xCB])


# scrambler
def serial_scramble(state_bits, data):
    out = 0
    for index in range(64):
        bit = (data >> index & 1) ^ state_bits[-39] ^ state_bits[-58]
        state_bits.append(bit)
        out |= bit << index
    return out


def test_scrambler_matches_serial_reference():
    rng = random.Random(2)
    seed = rng.getrandbits(64)
    scrambler = tm.Scrambler(seed)
    history = [seed >> index & 1 for index in range(64)]
    for _ in range(50):
        data = rng.getrandbits(64)
        assert scrambler.scramble(data) == serial_scramble(history, data)


def test_scrambler_round_trip_and_self_synchronization():
    rng = random.Random(3)
    scrambler = tm.Scrambler(rng.getrandbits(64))
    descrambler = tm.Scrambler(0)
    payloads = [rng.getrandbits(64) for _ in range(20)]
    lines = [scrambler.scramble(value) for value in payloads]
    recovered = [descrambler.descramble(line) for line in lines]
    assert recovered[1:] == payloads[1:]


def test_first_idle_block_by_hand():
    # zero state: bits 1..4 of 0x1E feed back to bits 40..43 (x^39) and 59..62 (x^58)
    encoder = tm.LaneEncoder(0)
    encoder.idle(1)
    payload = 0x1E | 0xF << 40 | 0xF << 59
    assert encoder.blocks[0] == payload << 2 | 0b10


# 64b/66b
def test_lane_round_trip_all_terminate_types():
    rng = random.Random(4)
    encoder = tm.LaneEncoder(rng.getrandbits(64))
    encoder.idle(3)
    frames = []
    for length in [rng.randint(60, 130) for _ in range(60)]:
        body = bytes(rng.getrandbits(8) for _ in range(length))
        frames.append(body + tm.fcs_bytes(body))
        encoder.frame(frames[-1])
    encoder.idle(2)
    blocks = encoder.blocks
    decoded, gaps, errors = tm.decode_lane(blocks[1:], blocks[0] >> 2)
    assert errors == 0
    assert decoded == frames
    assert min(gaps) >= tm.MIN_IDLE_CHARACTERS
    types = set()
    plain = tm.Scrambler(blocks[0] >> 2)
    for value in blocks[1:]:
        payload = plain.descramble(value >> 2)
        if value & 3 == tm.SYNC_CTRL:
            types.add(payload & 0xFF)
        else:
            assert value & 3 == tm.SYNC_DATA
    assert set(tm.BLOCK_TERMINATE) <= types
    assert {tm.BLOCK_START0, tm.BLOCK_START4, tm.BLOCK_IDLE} <= types


def test_start_block_layout():
    encoder = tm.LaneEncoder(0)
    encoder.idle(1)
    positions = encoder.frame(bytes(64))
    start = tm.Scrambler(encoder.blocks[0] >> 2).descramble(encoder.blocks[1] >> 2)
    assert start == 0xD5555555555555 << 8 | 0x78
    assert positions[0] == 2 and positions[7] == 2 and positions[8] == 3


def test_forced_start_lane_keeps_the_gap():
    encoder = tm.LaneEncoder(6)
    encoder.idle(2)
    frames = []
    for lane in (4, 4, 0, 4, 0, 0):
        body = bytes(range(61 + len(frames)))
        frames.append(body + tm.fcs_bytes(body))
        first = len(encoder.blocks)
        encoder.frame(frames[-1], lane=lane)
        start = tm.Scrambler(encoder.blocks[first - 1] >> 2).descramble(encoder.blocks[first] >> 2)
        while start & 0xFF == tm.BLOCK_IDLE:
            first += 1
            start = tm.Scrambler(encoder.blocks[first - 1] >> 2).descramble(encoder.blocks[first] >> 2)
        assert start & 0xFF == (tm.BLOCK_START4 if lane == 4 else tm.BLOCK_START0)
    encoder.idle(1)
    decoded, gaps, errors = tm.decode_lane(encoder.blocks[1:], encoder.blocks[0] >> 2)
    assert errors == 0 and decoded == frames
    assert min(gaps) >= tm.MIN_IDLE_CHARACTERS


def test_decoder_reports_bad_sync_header():
    encoder = tm.LaneEncoder(5)
    encoder.idle(4)
    blocks = encoder.blocks[:]
    blocks[2] = blocks[2] & ~3
    assert tm.decode_lane(blocks[1:], blocks[0] >> 2)[2] == 1


# block floating point
def test_pack_prb_by_hand():
    mantissas = [1, -1, 255, -256] + [0] * 20
    data = tm.pack_prb(3, mantissas)
    assert len(data) == 28
    assert data[:6] == bytes([0x03, 0x00, 0xFF, 0xDF, 0xF0, 0x00])
    assert data[6:] == bytes(22)
    assert tm.unpack_prb(data) == (3, mantissas)


def test_prb_round_trip():
    rng = random.Random(6)
    for _ in range(100):
        exponent = rng.randrange(16)
        mantissas = [rng.randint(-256, 255) for _ in range(24)]
        assert tm.unpack_prb(tm.pack_prb(exponent, mantissas)) == (exponent, mantissas)


def test_recompress_by_hand():
    assert tm.recompress([350, 0]) == (1, [175, 0])
    assert tm.recompress([-301, 10]) == (1, [-151, 5])
    assert tm.recompress([255, -256]) == (0, [255, -256])
    assert tm.recompress([256]) == (1, [128])
    assert tm.recompress([32767, -32768]) == (7, [255, -256])
    assert tm.saturate16(102400) == 32767 and tm.saturate16(-40000) == -32768


def test_two_port_combine_by_hand():
    port0 = (2, [100, -50, 3, 0] + [0] * 20)
    port1 = (0, [-50, 200, -13, 255] + [0] * 20)
    # sums 350, 0, -1, 255: 350 needs e = 1, and -1 >> 1 stays -1
    assert tm.combine_prbs([port0, port1]) == (1, [175, 0, -1, 127] + [0] * 20)
    # port 1 missing counts as zero: 400, -200, 12, 0
    assert tm.combine_prbs([port0]) == (1, [200, -100, 6, 0] + [0] * 20)
    # saturation: 100 << 9 twice is 102400
    assert tm.combine_prbs([(9, [100] * 24), (9, [100] * 24)]) == (7, [255] * 24)
    assert tm.combine_prbs([(15, [-1] * 24), (0, [-256] * 24)]) == (7, [-256] * 24)


def test_prb_word_layout():
    mantissas = list(range(24))
    word = tm.prb_word(1, 5, mantissas)
    assert word >> 58 & 3 == 1 and word >> 54 & 0xF == 5
    assert word >> 36 & 0x3FFFF == (6 << 9 | 7)
    assert word & 0x3FFFF == (10 << 9 | 11)
    assert word >> 60 == 0


# downlink rules
def dl_config():
    config = tm.Config(6)
    config.cell_masks = [0b0011, 0b1100, 0, 0]
    config.table = [(0x0100, 0), (0x0200, 1), (0x0300, 2)]
    return config


def dl_frame(eaxc, payload_size, real_length, **fields):
    body = bytes(range(256)) * 40
    frame = tm.ecpri_frame(0x0246484D0010, 0x024455000001, 0xA0C8, eaxc, tm.seq_id(0),
                           body[:max(0, payload_size - 4)], **fields)
    return (frame + bytes(real_length))[:real_length]


def test_padding_rule():
    config = dl_config()
    padded = dl_frame(0x0100, 34, 56) + bytes(4)
    verdict = tm.dl_classify(padded, False, config)
    assert (verdict.kind, verdict.length, verdict.pages, verdict.forward, verdict.flagged) == \
        ("accept", 60, 1, 60, False)
    out = tm.dl_port_frame(padded, verdict, config.ports[0])
    assert len(out) == 64 and tm.fcs_good(out) and out[56:60] == bytes(4)

    unpadded = dl_frame(0x0100, 34, 56)
    verdict = tm.dl_classify(unpadded, False, config)
    assert (verdict.length, verdict.forward, verdict.flagged) == (60, 56, True)
    out = tm.dl_port_frame(unpadded, verdict, config.ports[1])
    assert len(out) == 60 and not tm.fcs_good(out)
    assert int.from_bytes(out[-4:], "little") == tm.crc32(out[:-4]) ^ 0xFFFFFFFF


def test_flagged_lengths():
    config = dl_config()
    exact = tm.dl_classify(dl_frame(0x0200, 978, 1000), False, config)
    assert (exact.length, exact.pages, exact.forward, exact.flagged) == (1000, 4, 1000, False)
    short = tm.dl_classify(dl_frame(0x0200, 978, 600), False, config)
    assert (short.length, short.pages, short.forward, short.flagged) == (1000, 4, 600, True)
    long = tm.dl_classify(dl_frame(0x0200, 478, 700), False, config)
    assert (long.length, long.pages, long.forward, long.flagged) == (500, 2, 500, True)
    user = tm.dl_classify(dl_frame(0x0200, 978, 1000), True, config)
    assert (user.forward, user.flagged) == (1000, True)
    assert tm.dl_classify(dl_frame(0x0200, 8978, 9000), False, config).pages == 36


def test_downlink_drops():
    config = dl_config()
    assert tm.dl_classify(dl_frame(0x0100, 300, 322, tpid=0x88A8), False, config).kind == "format"
    assert tm.dl_classify(dl_frame(0x0100, 300, 322, ethertype=0x0800), False, config).kind == "format"
    assert tm.dl_classify(dl_frame(0x0100, 300, 322, revision=2), False, config).kind == "format"
    assert tm.dl_classify(dl_frame(0x0100, 300, 322, message_type=2), False, config).kind == "format"
    assert tm.dl_classify(dl_frame(0x0100, 300, 23), False, config).kind == "format"
    assert tm.dl_classify(dl_frame(0x0100, 300, 24), False, config).kind == "accept"
    assert tm.dl_classify(dl_frame(0x0999, 300, 322), False, config).kind == "unknown"
    assert tm.dl_classify(dl_frame(0x0300, 300, 322), False, config).kind == "unknown"


def test_rewrite_keeps_length_and_priority():
    config = dl_config()
    frame = dl_frame(0x0100, 178, 200)
    verdict = tm.dl_classify(frame, False, config)
    port = tm.PortConfig(0x0A0B0C0D0E0F, 0x111213141516, 0x5A5)
    out = tm.dl_port_frame(frame, verdict, port)
    assert out[:6] == bytes([0x0A, 0x0B, 0x0C, 0x0D, 0x0E, 0x0F])
    assert out[6:12] == bytes([0x11, 0x12, 0x13, 0x14, 0x15, 0x16])
    assert out[12:16] == bytes([0x81, 0x00, 0xA5, 0xA5])
    assert out[16:200] == frame[16:200] and len(out) == 204 and tm.fcs_good(out)


def test_pool_bounds():
    pool = tm.DlPool()
    verdict = tm.DlVerdict("accept", 0, 9000, 36, 9000, False)
    pool.admit(0, 0, verdict)
    assert pool.free_late(1) == 28
    # in 100 cycles the reader can have freed at most two pages
    assert pool.earliest_admission(100, 36) > 100
    assert pool.drop_certain(100, 36)
    late = pool.earliest_admission(100, 36)
    assert not pool.drop_certain(late, 36)


# uplink rules
def ul_frame(**changes):
    fields = dict(direction=0, comp_header=0x91, num_prb=2, payload_size=None, ethertype=tm.ETHERTYPE_ECPRI)
    fields.update(changes)
    data = b"".join(tm.pack_prb(1, [index] * 24) for index in range(fields["num_prb"]))
    body = tm.uplane_body(fields["direction"], (7, 1, 1, 3), 5, 10, fields["num_prb"], fields["comp_header"], data)
    frame = tm.ecpri_frame(1, 2, 0xA064, 0x0100, tm.seq_id(0), body, ethertype=fields["ethertype"],
                           payload_size=fields["payload_size"])
    return frame + tm.fcs_bytes(frame)


def test_uplink_parse_and_drop_rules():
    good = tm.parse_ul(ul_frame())
    assert (good.status, good.eaxc, good.tag, good.section_id, good.start_prb, good.num_prb) == \
        ("good", 0x0100, (7, 1, 1, 3), 5, 10, 2)
    assert good.prbs == [(1, [0] * 24), (1, [1] * 24)]
    assert tm.parse_ul(ul_frame(comp_header=0x81)).reason == "compression"
    assert tm.parse_ul(ul_frame(comp_header=0x92)).reason == "compression"
    assert tm.parse_ul(ul_frame(direction=1)).reason == "direction"
    assert tm.parse_ul(ul_frame(num_prb=0)).reason == "numprbu"
    assert tm.parse_ul(ul_frame(payload_size=14 + 28 * 2 + 1)).reason == "payload size"
    assert tm.parse_ul(ul_frame(ethertype=0x0800)).reason == "ethertype"
    damaged = bytearray(ul_frame())
    damaged[40] ^= 1
    assert tm.parse_ul(bytes(damaged)).status == "fcs"
    whole = ul_frame()[:-4]
    for length in (8, 30, 34):
        runt = whole[:length] + tm.fcs_bytes(whole[:length])
        assert tm.parse_ul(runt).reason == "short"
    cut = tm.parse_ul(whole[:35] + tm.fcs_bytes(whole[:35]))
    assert (cut.status, cut.eaxc, cut.num_prb, cut.prbs) == ("cut", 0x0100, 2, [])


def test_runts_and_size_errors_of_the_generator():
    config = gen_cases.common_config(6)
    stream = gen_cases.RuStream(config, 0, 3)
    stream.idle(10)
    stream.section(A, 5, 1, 0, 8)
    stream.section(A, 6, 1, 0, 8, cut_to=29, lane=4)
    stream.section(A, 7, 1, 0, 8, size_error=28, lane=0)
    stream.section(A, 8, 1, 0, 8, size_error=-1)
    parsed = [frame[3] for frame in stream.frames]
    assert [item.status for item in parsed] == ["good", "drop", "drop", "drop"]
    assert [item.reason for item in parsed[1:]] == ["short", "payload size", "payload size"]
    assert len(stream.frames[1][2]) == 29 + 4 and tm.fcs_good(stream.frames[1][2])
    assert stream.counters()["RX_FORMAT_DROPS"] == 3


def test_tag_order_wraps_modulo_256():
    assert tm.tag_later((3, 0, 0, 0, 0), (250, 9, 1, 13, 200))
    assert not tm.tag_later((250, 9, 1, 13, 200), (3, 0, 0, 0, 0))
    assert tm.tag_later((5, 0, 0, 1, 0), (5, 0, 0, 0, 99))
    assert not tm.tag_later((133, 0, 0, 0, 0), (5, 0, 0, 0, 0))
    assert not tm.tag_later((5, 0, 0, 0, 4), (5, 0, 0, 0, 4))
    assert tm.tag_of_symbol(280 * 256 - 1) == (255, 9, 1, 13)
    assert tm.tag_of_symbol(280 * 256) == (0, 0, 0, 0)


# alignment and combining
A = 0x0100
B = 0x0101


class Events:
    def __init__(self):
        self.items = []
        self.count = 0

    def section(self, port, time, eaxc, symbol, num_prb=4, spacing=9, good=True, start_prb=0, value=1,
                frame=None):
        self.count += 1
        key = (port, self.count)
        tag = (frame if frame is not None else 1, 0, 0, symbol)
        self.items.append((time, port, "record", (key, eaxc, tag, 7, start_prb, num_prb)))
        for number in range(num_prb):
            self.items.append((time + 10 + spacing * number, port, "prb",
                               (key, (0, [value + port] * 24))))
        self.items.append((time + 12 + spacing * num_prb, port, "end", (key, good)))
        return time + 30 + spacing * num_prb


def aligner(window=1100, stamp="first", lanes=6):
    return tm.UplinkAligner({0: [0, 1]}, window, {A: 0, B: 0}, lanes, stamp)


def holders(messages, eaxc, symbol):
    return [holder for message in messages if message["eaxc"] == eaxc and message["tag"][3] == symbol
            for _, holder, _ in message["prbs"]]


def test_all_ports_hold_every_tag():
    events = Events()
    for port, start in ((0, 0), (1, 400)):
        time = start
        for symbol in range(3):
            time = events.section(port, time, A, symbol)
    model = aligner()
    messages = model.run(events.items)
    assert [len(message["prbs"]) for message in messages] == [4, 4, 4]
    assert all(holder == (0, 1) for message in messages for _, holder, _ in message["prbs"])
    assert [message["seq"] for message in messages] == [0, 1, 2]
    assert messages[0]["prbs"][0][2] == (0, [3] * 24)
    assert model.counters["UL_MISSING"] == 0


def test_lost_message_counts_port_missing_once():
    # finding 8: port 1 loses symbol 1; its symbol 2 (good FCS) shows it missing, symbol 2 is unharmed
    events = Events()
    time = 0
    for symbol in range(3):
        time = events.section(0, time, A, symbol)
    time = 50
    for symbol in (0, 2):
        time = events.section(1, time, A, symbol) + 60
    model = aligner()
    messages = model.run(events.items)
    assert holders(messages, A, 0) == [(0, 1)] * 4
    assert holders(messages, A, 1) == [(0,)] * 4
    assert holders(messages, A, 2) == [(0, 1)] * 4
    assert model.counters["UL_MISSING"] == 4
    assert messages[1]["prbs"][0][2] == (0, [1] * 24)


def test_window_expiry_without_later_tag():
    events = Events()
    events.section(0, 0, A, 0)
    model = aligner(window=1100)
    messages = model.run(events.items)
    assert holders(messages, A, 0) == [(0,)] * 4
    assert messages[0]["time"] >= 1100


def test_late_copy_is_discarded():
    events = Events()
    events.section(0, 0, A, 0)
    events.section(1, 1200, A, 0)
    model = aligner(window=1100)
    messages = model.run(events.items)
    assert holders(messages, A, 0) == [(0,)] * 4
    assert model.counters["UL_LATE"] == 4 and model.counters["UL_MESSAGES"] == 1


def test_frame_error_discards_section():
    events = Events()
    events.section(0, 0, A, 0, good=False)
    events.section(0, 100, A, 1)
    events.section(1, 300, A, 0)
    events.section(1, 400, A, 1)
    model = aligner()
    messages = model.run(events.items)
    assert model.counters["UL_FCS_DISCARD"] == 1
    assert holders(messages, A, 0) == [(1,)] * 4
    assert holders(messages, A, 1) == [(0, 1)] * 4


def test_later_tag_from_bad_frame_does_not_show_port_missing():
    # second review case 5: port 1's symbol 1 carries a frame number 64 too high and a bad FCS
    events = Events()
    time = 0
    for symbol in range(3):
        time = events.section(0, time, A, symbol)
    events.section(1, 400, A, 0)
    events.section(1, 500, A, 1, good=False, frame=65)
    events.section(1, 600, A, 2)
    model = aligner()
    messages = model.run(events.items)
    assert holders(messages, A, 1) == [(0,)] * 4
    assert holders(messages, A, 2) == [(0, 1)] * 4
    assert model.counters["UL_MISSING"] == 4 and model.counters["UL_FCS_DISCARD"] == 1


def test_swapped_eaxc_order():
    # finding 4: the combiner looks past the head section of each port
    events = Events()
    events.section(0, 0, A, 0)
    events.section(0, 100, B, 0)
    events.section(1, 300, B, 0)
    events.section(1, 400, A, 0)
    model = aligner()
    messages = model.run(events.items)
    assert holders(messages, A, 0) == [(0, 1)] * 4 and holders(messages, B, 0) == [(0, 1)] * 4
    assert [message["eaxc"] for message in messages] == [B, A]


def test_framer_splits_sections_of_more_than_eight():
    events = Events()
    events.section(0, 0, A, 0, num_prb=20, start_prb=30)
    events.section(1, 100, A, 0, num_prb=20, start_prb=30)
    messages = aligner().run(events.items)
    assert [(message["start_prb"], len(message["prbs"]), message["seq"]) for message in messages] == \
        [(30, 8, 0), (38, 8, 1), (46, 4, 2)]


def test_framer_timeout_closes_message():
    events = Events()
    events.section(0, 0, A, 0, num_prb=6, spacing=100)
    events.section(1, 0, A, 0, num_prb=6, spacing=100)
    messages = aligner().run(events.items)
    assert [len(message["prbs"]) for message in messages] == [1] * 6


def test_section_without_table_entry_is_dropped():
    events = Events()
    events.section(0, 0, 0x0177, 0)
    model = aligner()
    assert model.run(events.items) == []
    assert model.counters["UL_SECTION_DROP"] == 1


def test_entry_limit():
    events = Events()
    time = 0
    for symbol in range(17):
        time = events.section(0, time, A, symbol, num_prb=1)
    model = tm.UplinkAligner({0: [0, 1]}, 100000, {A: 0}, 6, "first")
    model.run(events.items)
    assert model.counters["UL_SECTION_DROP"] == 1


def test_uplink_message_layout():
    config = tm.Config(6)
    prbs = [(2, [5] * 24), (3, [-7] * 24)]
    frame = tm.ul_message(config, 0x0201, 0x1FF, (9, 3, 1, 12), 0x2A5, 17, prbs)
    assert len(frame) == 36 + 28 * 2
    assert frame[12:14] == b"\x81\x00" and frame[14:16] == (0xA064).to_bytes(2, "big")
    assert frame[16:22] == bytes([0xAE, 0xFE, 0x10, 0x00, 0x00, 14 + 56])
    assert frame[22:26] == bytes([0x02, 0x01, 0xFF, 0x80])
    assert frame[26:30] == bytes([0x10, 9, 0x30 | 0, 1 << 6 | 12])
    assert int.from_bytes(frame[30:34], "big") == 0x2A5 << 20 | 17 << 8 | 2
    assert frame[34:36] == bytes([0x91, 0x00])
    assert tm.unpack_prb(frame[64:92]) == (3, [-7] * 24)


def test_section_of_cell_without_uplink_is_dropped():
    events = Events()
    events.section(2, 0, 0x0200, 0)
    events.section(0, 0, A, 0)
    events.section(1, 100, A, 0)
    model = tm.UplinkAligner({0: [0, 1]}, 1100, {A: 0, 0x0200: 1}, 4)
    messages = model.run(events.items)
    assert model.counters["UL_SECTION_DROP"] == 1
    assert holders(messages, A, 0) == [(0, 1)] * 4 and {message["eaxc"] for message in messages} == {A}
    stray = Events()
    stray.section(2, 0, A, 0)
    with pytest.raises(ValueError, match="no uplink cell"):
        tm.UplinkAligner({0: [0, 1]}, 1100, {A: 0}, 4).run(stray.items)


def test_combiner_limits_uplink_cells():
    assert [tm.combine_cycles(lanes) for lanes in range(4, 9)] == [6, 5, 4, 4, 3]
    assert [tm.uplink_cell_limit(lanes) for lanes in range(4, 9)] == [1, 1, 2, 2, 3]
    tm.UplinkAligner({0: [0, 1], 1: [2, 3]}, 1100, {}, 6)
    with pytest.raises(ValueError, match="carries 1"):
        tm.UplinkAligner({0: [0, 1], 1: [2, 3]}, 1100, {}, 4)


def test_register_refusals():
    registers = tm.RegisterFile(4)
    assert registers.write(0x040, 0x103)
    assert not registers.write(0x044, 0x10C)
    assert registers.values.get(0x044, 0) == 0
    assert registers.write(0x044, 0x00C)
    assert not registers.write(0x048, 0x004)
    assert not registers.write(0x048, 0x100)
    assert registers.write(0x040, 0x000) and registers.write(0x048, 0x100)
    assert tm.RegisterFile(6).write(0x040, 0x103) and tm.RegisterFile(8).write(0x040, 0x103)
    registers = tm.RegisterFile(6)
    assert registers.write(0x040, 0x103) and registers.write(0x044, 0x10C)
    assert not registers.write(0x048, 0x100)
    assert tm.RegisterFile(8).write(0x048, 0x100)
    assert registers.write(0x080, 0x80000100) and registers.write(0x084, 0x00000100)
    assert not registers.write(0x088, 0x80010100)
    assert registers.write(0x080, 0x80000100)
    assert not registers.write(0x008, 1031) and registers.write(0x008, 1032)
    for address in (0x000, 0x104, 0x11C, 0x200, 0x300, 0x042, 0x030, 0x180):
        assert not registers.write(address, 1), hex(address)
    assert registers.write(0x178, 0x5A5) and registers.write(0x00C, 0x1F)


@pytest.mark.parametrize("lanes", [4, 6])
def test_register_writes(lanes):
    config = gen_cases.common_config(lanes)
    writes = dict(config.apb_writes())
    assert config.refused_writes() == []
    assert writes[0x040] == 0x103 and writes[0x044] == (0x10C if lanes == 6 else 0x00C) and writes[0x048] == 0
    assert writes[0x080] == 0x80000100 and writes[0x08C] == 0x80010201
    assert writes[0x100] == 1 and writes[0x160] == 1
    assert writes[0x118] == config.ports[0].vlan and writes[0x10C] == config.ports[0].dst >> 32
    assert writes[0x008] == 1100 and writes[0x004] == 3
    assert tm.port_counter_address(2, "TX_FRAMES") == 0x350


# generated cases
def read_hex(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    assert lines[0] == gen_cases.HEADER
    return [line for line in lines[1:] if line]


def frames_from_bytes(lines):
    frames = []
    current = []
    for line in lines:
        value = int(line, 16)
        current.append((value & 0xFF, value >> 10 & 1))
        if value >> 11 & 1:
            frames.append(current)
            current = []
    assert current == []
    return frames


def test_package_lanes(tmp_path):
    package = tmp_path / "thames_pkg.sv"
    package.write_text("package thames_pkg;\n  localparam int COMBINER_LANES = 4;\nendpackage\n")
    assert gen_cases.package_lanes(str(package)) == 4
    for text in ("localparam int COMBINER_LANES = 6;\nlocalparam int COMBINER_LANES=6;\n",):
        package.write_text(text)
        assert gen_cases.package_lanes(str(package)) == 6
    for text in ("localparam int LANES = 4;\n", "localparam int COMBINER_LANES = 4;\nCOMBINER_LANES = 6;\n",
                 "localparam int COMBINER_LANES = 12;\n", "localparam int COMBINER_LANES = LANES;\n"):
        package.write_text(text)
        with pytest.raises(ValueError):
            gen_cases.package_lanes(str(package))


def test_generator_stops_without_lane_count(tmp_path, monkeypatch):
    package = tmp_path / "thames_pkg.sv"
    package.write_text("package thames_pkg;\nendpackage\n")
    monkeypatch.setattr(gen_cases, "PACKAGE", str(package))
    monkeypatch.setattr(sys, "argv", ["gen_cases.py", "--out", str(tmp_path / "cases")])
    with pytest.raises(SystemExit, match="COMBINER_LANES"):
        gen_cases.main()
    assert not (tmp_path / "cases").exists()


def test_refused_configuration_stops_generation():
    config = gen_cases.common_config(4)
    config.cell_uplink = [True, True, False, False]
    with pytest.raises(ValueError, match="refuses 0x044 = 0x0000010c"):
        gen_cases.Case("refused", config, 1).build()


@pytest.mark.parametrize("lanes", [4, 6])
def test_ul_two_cells(lanes):
    case = gen_cases.ul_two_cells(lanes)
    writes = dict(case.config.apb_writes())
    sent = {parsed.eaxc for _, _, _, parsed in case.streams[3].frames}
    if lanes == 4:
        assert writes[0x040] == 0x10F and writes[0x044] == 0 and sent == set(gen_cases.CELL0)
    else:
        assert writes[0x040] == 0x103 and writes[0x044] == 0x10C and sent == set(gen_cases.CELL1)
    counters = case.counters
    assert counters["UL_MESSAGES"] == (48 if lanes == 4 else 96)
    assert counters["UL_MISSING"] == counters["UL_LATE"] == counters["UL_SECTION_DROP"] == 0
    assert case.robust and case.summary["max_pages"] < tm.UL_PAGES


@pytest.mark.parametrize("lanes", [4, 6])
@pytest.mark.parametrize("name", ["dl_basic", "ul_order"])
def test_generated_case(tmp_path, name, lanes):
    case = gen_cases.SCENARIOS[name](lanes)
    case.write(str(tmp_path))
    folder = tmp_path / name
    counts = [int(line, 16) for line in read_hex(folder / "count.hex")]
    assert len(counts) == 12
    for (file_name, digits), count in zip(gen_cases.FILES, counts):
        lines = read_hex(folder / (file_name + ".hex"))
        assert all(len(line) == digits for line in lines)
        assert len(lines) == max(count, 1)
        if count == 0:
            assert int(lines[0], 16) == 0
    lanes = [[int(line, 16) for line in read_hex(folder / ("ul_in_p%d.hex" % port))] for port in range(4)]
    for blocks in lanes:
        assert len(blocks) >= 1100 and all(value >> 66 == 0 and value & 3 in (1, 2) for value in blocks)
        frames, gaps, errors = tm.decode_lane(blocks[1:], blocks[0] >> 2)
        assert errors == 0
        if frames:
            first = next(index for index, value in enumerate(blocks)
                         if tm.Scrambler(blocks[index - 1] >> 2).descramble(value >> 2) & 0xFF == 0x78
                         or tm.Scrambler(blocks[index - 1] >> 2).descramble(value >> 2) & 0xFF == 0x33)
            assert first >= 1100
    for port in range(4):
        for frame in frames_from_bytes(read_hex(folder / ("dl_exp_p%d.hex" % port)) if counts[2 + port] else []):
            data = bytes(byte for byte, _ in frame)
            inverted = frame[0][1]
            assert all(flag == inverted for _, flag in frame)
            assert tm.fcs_good(data) != bool(inverted)
    counters = {int(line[:4], 16): int(line[4:], 16) for line in read_hex(folder / "cnt_exp.hex")}
    if name == "dl_basic":
        # the third long message and a payload size beyond the pool
        assert counters[tm.COUNTERS["DL_DROP_FULL"]] == 2
        # five flagged frames, four of two words, two that carry du_dl_tvalid gaps, and one 8,000 bytes too long
        assert counters[tm.COUNTERS["DL_FLAGGED"]] == 5 + 4 + 2 + 1
        beats = [int(line, 16) for line in read_hex(folder / "dl_in.hex")]
        inside = [beat >> 146 for number, beat in enumerate(beats) if number and not beats[number - 1] >> 144 & 1]
        assert sum(1 for idle in inside if idle) == 21 and all(idle % 2 for idle in inside if idle)
        assert counters[tm.COUNTERS["DL_DROP_FORMAT"]] == 5
        assert sum(counters[tm.port_counter_address(port, "TX_FRAMES")] for port in range(4)) == \
            counters[tm.COUNTERS["DL_FRAMES"]]
    else:
        # two messages of 8 prbs that port 1 drops for their payload size come on top of the other parts' 40
        assert counters[tm.COUNTERS["UL_MISSING"]] == 40 + 16
        assert counters[tm.COUNTERS["UL_LATE"]] == 8
        # one bad FCS on each port, and the two 35-byte frames of each port, which open their sections
        assert counters[tm.COUNTERS["UL_FCS_DISCARD"]] == 2 + 4
        # runts: one first after reset and 11 lengths in two start lanes; 16 other frames in two lane sets
        assert counters[tm.port_counter_address(0, "RX_FORMAT_DROPS")] == 1 + 22 + 16
        assert counters[tm.port_counter_address(1, "RX_FORMAT_DROPS")] == 1 + 22 + 16 + 1 + 2
        beats = [int(line, 16) for line in read_hex(folder / "ul_exp.hex")]
        sequences = {}
        position = 0
        while position < len(beats):
            message = b""
            while True:
                beat = beats[position]
                position += 1
                keep = beat >> 128 & 0xFFFF
                message += (beat & ((1 << 128) - 1)).to_bytes(16, "little")[:bin(keep).count("1")]
                if beat >> 144:
                    break
            eaxc = int.from_bytes(message[22:24], "big")
            assert len(message) == 36 + 28 * message[33]
            sequences.setdefault(eaxc, []).append(message[24])
        for eaxc, values in sequences.items():
            assert values == list(range(len(values)))
        assert counters[tm.COUNTERS["UL_MESSAGES"]] == sum(len(values) for values in sequences.values())


def test_dl_pool_uplink_runs_out_of_pages():
    case = gen_cases.dl_pool(4)
    assert case.counters["UL_SECTION_DROP"] == 1
    assert case.counters["UL_MISSING"] == 4 + 50 + 50 + 20
    assert case.summary["max_pages"] == tm.UL_PAGES


def test_gap_rule():
    gen_cases.check_gaps(4, {1: 1, 2: 1, 3: 1})
    gen_cases.check_gaps(600, {300: 1000})
    for beats, gaps in ((4, {1: 2}), (4, {2: 6}), (600, {300: 1300}), (4, {0: 1}), (4, {4: 1})):
        with pytest.raises(ValueError):
            gen_cases.check_gaps(beats, gaps)


def test_ul_order_table_neighbours_differ_in_cell():
    case = gen_cases.ul_order(4)
    cells = [cell for _, cell in case.config.table]
    assert len(cells) == 32
    for index in range(32):
        for bit in range(5):
            assert (cells[index] == 0) != (cells[index ^ 1 << bit] == 0)
    sent = {parsed.eaxc for _, _, _, parsed in case.streams[0].frames if parsed.status != "drop"}
    assert {eaxc for eaxc, cell in case.config.table if cell != 1} <= sent


def test_timing_check_catches_interleaving():
    config = gen_cases.common_config(6)
    streams = [gen_cases.RuStream(config, port, 90 + port) for port in range(4)]
    streams[0].idle(10)
    streams[1].idle(10)
    # both ports at the same time, eAxC order swapped: the two sections are combined interleaved
    streams[0].section(A, 5, 1, 0, 8)
    streams[0].section(B, 5, 1, 0, 8)
    streams[1].section(B, 5, 1, 0, 8)
    streams[1].section(A, 5, 1, 0, 8)
    assert gen_cases.differences(gen_cases.run_uplink(config, streams))
