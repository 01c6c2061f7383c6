"""Unit tests of the reference model: formats, BFP and the design review cases."""

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import upp_model as m  # noqa: E402
from upp_model import Descriptor, Tag, TimingDependent, Top  # noqa: E402


# helpers ---------------------------------------------------------------------

def desc(part=0, layer=0, slot=0, section=1, start=0, count=4, mask=0xFFF,
         symbols=(0,), width=12):
    bits = 0
    for s in symbols:
        bits |= 1 << s
    return Descriptor(carrier=part // 2, layer=(part % 2) * 8 + layer, slot=slot,
                      section=section, start_prb=start, num_prb=count, re_mask=mask,
                      symbols=bits, width=width)


def send(top, d):
    return top.cp(d.encode())


def ids(top, part=0):
    return [(s.tag.symbol, s.desc.section) for s in top.parts[part].sections]


def check_spec_examples(compress):
    """The examples of the BFP rule, at W = 9."""
    exponent, mantissas = compress([1000, -3, 0, 17], 9, 0)
    assert exponent == 2
    assert mantissas[0] == 250
    assert mantissas[1] == -1
    exponent, mantissas = compress([1023], 9, 1)
    assert exponent == 2
    assert mantissas == [255]


def check_header_layout(header):
    # fields written out bit by bit from the section header table
    bits = ("101010111100"      # section ID 0xABC
            "000000101"         # start PRB 5
            "100010001"         # PRB count 273
            "100000000001"      # reMask 0x801
            "0000"              # width 16 is written as 0
            "1"                 # rounding
            "0")
    assert header(0xABC, 5, 273, 0x801, 16, 1) == int(bits, 2).to_bytes(6, "big")


# formats ---------------------------------------------------------------------

def test_bfp_spec_examples():
    check_spec_examples(m.bfp_compress)


def test_bfp_check_fails_without_saturation():
    def no_saturation(samples, width, rounding):
        largest = max((x if x >= 0 else -x - 1) for x in samples)
        e = max(0, largest.bit_length() + 1 - width)
        if rounding and e:
            return e, [(x + (1 << (e - 1))) >> e for x in samples]
        return e, [x >> e for x in samples]

    with pytest.raises(AssertionError):
        check_spec_examples(no_saturation)


def test_bfp_exponent_range():
    assert m.bfp_compress([0, 0], 8, 1)[0] == 0
    assert m.bfp_compress([-1, 0], 8, 1)[0] == 0
    assert m.bfp_compress([-32768], 8, 0) == (8, [-128])
    assert m.bfp_compress([32767], 8, 1) == (8, [127])
    assert m.bfp_compress([32767, -32768], 16, 1) == (0, [32767, -32768])
    assert m.bfp_compress([-128, 127], 8, 1) == (0, [-128, 127])
    assert m.bfp_compress([-129], 8, 0) == (1, [-65])
    assert m.bfp_compress([-5, 300], 8, 0) == (2, [-2, 75])
    assert m.bfp_compress([-5, 302], 8, 1) == (2, [-1, 76])


def test_prb_block_packing():
    block = m.prb_block([1, -1], 8, 1)
    assert block == bytes([0, 0x01, 0xFF])
    block = m.prb_block([1, -1], 9, 1)
    assert block == bytes([0, 0b00000000, 0b11111111, 0b11000000])
    assert len(m.prb_block([0] * 24, 14, 1)) == 43
    assert m.block_bytes(12, 14) == 43
    assert m.block_bytes(1, 16) == 5
    assert m.block_bytes(3, 14) == 12


def test_section_header_layout():
    check_header_layout(m.section_header)


def test_header_check_fails_on_swapped_fields():
    def swapped(section, start, count, mask, width, rounding):
        return m.section_header(section, count & 0x1FF, start, mask, width, rounding)

    with pytest.raises(AssertionError):
        check_header_layout(swapped)


def test_message_framing():
    words = m.message_words(m.message_header(3, 15, 13), [bytes(range(1, 20))])
    assert len(words) == 2
    assert words[0][:4] == bytes([3, 15, 13, 0])
    assert words[1][7:] == bytes(9)


def test_remask_order():
    assert m.selected_res(0x800) == [0]
    assert m.selected_res(0x001) == [11]
    assert m.selected_res(0x888) == [0, 4, 8]


def test_descriptor_fields():
    d = desc(part=5, layer=3, slot=9, section=0x123, start=17, count=200, mask=0xA5A,
             symbols=(0, 13), width=16)
    w = d.encode()
    assert w >> 94 == 0
    assert (w >> 92) & 3 == 2
    assert (w >> 91) & 1 == 1
    assert (w >> 88) & 7 == 3
    assert (w >> 28) & 0x3FFF == 0x2001
    assert w & ((1 << 23) - 1) == 0
    back = Descriptor.decode(w)
    assert back.partition == 5 and back.local_layer == 3 and back.width == 16


def test_config_word():
    assert (m.config_word(1, 7) >> 93) & 1 == 1
    w = m.config_word(0, 1, partition=6)
    assert (w >> 93) & 1 == 0 and (w >> 90) & 7 == 6 and (w >> 94) == 1


def test_data_generator_known_word():
    # a word as the testbench's generator printed it
    assert m.mix32(0) == 0
    assert m.mix32(1) == 0x688990C0
    assert m.word_value(0x3DBFCFF1, 3 * 33) == 0x0369FFE70330FD3103A0FDC0FCAAFED5


# partition behaviour -----------------------------------------------------------

def test_unwritten_prbs_read_zero():
    top = Top()
    send(top, desc(start=0, count=3, mask=0x800, symbols=(0, 1), width=8))
    top.layer_symbol(0, Tag(0, 0, 0), range(273), seed=5)
    top.layer_symbol(0, Tag(0, 0, 1), [1], seed=6)
    data = top.parts[0].sections[1].data
    assert data[6:9] == bytes(3)
    assert data[12:15] == bytes(3)


def test_r1_slots_kept_apart():
    top = Top()
    send(top, desc(slot=4, section=1, symbols=range(14)))
    for s in range(10):
        top.layer_symbol(0, Tag(0, 4, s), range(4), seed=s)
    send(top, desc(slot=5, section=2, symbols=range(14)))
    for s in range(10, 14):
        top.layer_symbol(0, Tag(0, 4, s), range(4), seed=s)
    assert [i for _, i in ids(top)] == [1] * 14
    top.layer_symbol(0, Tag(0, 5, 0), range(4), seed=99)
    assert ids(top)[-1] == (0, 2)


def test_r2_two_sections_on_last_symbol():
    top = Top()
    send(top, desc(layer=2, slot=7, section=1, symbols=range(14)))
    send(top, desc(layer=2, slot=7, section=2, symbols=(13,), count=273))
    send(top, desc(layer=2, slot=7, section=3, symbols=(13,), count=273))
    send(top, desc(layer=2, slot=8, section=4, symbols=(0,)))
    for s in range(14):
        top.layer_symbol(0, Tag(2, 7, s), range(273), seed=s)
    top.layer_symbol(0, Tag(2, 8, 0), range(273), seed=20)
    assert ids(top)[-4:] == [(13, 1), (13, 2), (13, 3), (0, 4)]


def test_r4_twenty_descriptors_four_dropped():
    top = Top()
    results = [send(top, desc(part=2, section=k, symbols=(3,))) for k in range(20)]
    assert [dropped for _, dropped in results] == [False] * 16 + [True] * 4
    top.layer_symbol(2, Tag(0, 0, 3), range(10), seed=1)
    assert [i for _, i in ids(top, 2)] == list(range(16))


def test_r5_configuration_between_descriptors():
    top = Top()
    send(top, desc(section=1, mask=0xFFF, count=273, width=9))
    top.cp(m.config_word(m.REG_ROUND_MODE, 0, partition=0))
    send(top, desc(section=2, mask=0xFFF, count=273, width=9))
    top.layer_symbol(0, Tag(0, 0, 0), range(273), seed=77)
    first, second = top.parts[0].sections
    assert first.data[5] & 2 and not second.data[5] & 2
    assert first.data[6:] != second.data[6:]


def test_late_descriptor_served_from_both_halves():
    top = Top()
    top.layer_symbol(0, Tag(1, 2, 12), range(5), seed=1)
    top.layer_symbol(0, Tag(1, 2, 13), range(5), seed=2)
    top.sync(256, 3000)
    send(top, desc(layer=1, slot=2, symbols=(12, 13)))
    assert [(s.tag.symbol) for s in top.parts[0].sections] == [12, 13]
    assert top.parts[0].outstanding() == (0, 1)
    top.sync(256, 3000)
    assert top.parts[0].outstanding() == (0, 0)


def test_aged_half_not_matched_again():
    top = Top()
    top.cp(m.config_word(m.REG_AGE_LIMIT, 2))
    send(top, desc(slot=5, section=1))
    top.layer_symbol(0, Tag(0, 5, 0), range(4), seed=3)
    top.sync(256, 3000)
    top.wait(9000)
    send(top, desc(slot=5, section=2))
    assert [i for _, i in ids(top)] == [1]


def test_expired_descriptors_return_credits():
    top = Top()
    top.cp(m.config_word(m.REG_AGE_LIMIT, 2))
    for k in range(16):
        send(top, desc(slot=3, section=k, symbols=(5,)))
    assert send(top, desc(slot=3, section=99))[1] is True
    top.sync(256, 3000)
    top.wait(9000)
    assert all(not send(top, desc(slot=6, section=k))[1] for k in range(16))
    top.layer_symbol(0, Tag(0, 3, 5), range(4), seed=1)
    assert ids(top) == []


def test_age_in_between_is_refused():
    top = Top()
    top.cp(m.config_word(m.REG_AGE_LIMIT, 2))
    send(top, desc(slot=3, section=1, symbols=(5,)))
    top.sync(256, 3000)
    top.wait(5000)
    assert top.parts[0].outstanding() == (0, 1)
    with pytest.raises(TimingDependent):
        top.layer_symbol(0, Tag(0, 3, 5), range(4), seed=1)


def test_credit_decision_depending_on_timing_is_refused():
    top = Top()
    for k in range(16):
        send(top, desc(section=k, symbols=(0,)))
    top.layer_symbol(0, Tag(0, 0, 0), range(4), seed=1)
    with pytest.raises(TimingDependent):
        send(top, desc(section=20, symbols=(1,)))


def test_invalid_descriptors_are_discarded():
    top = Top()
    for bad in (dict(count=0), dict(start=270, count=4), dict(mask=0), dict(width=7),
                dict(width=17)):
        fields = dict(count=4, mask=0x800, width=12)
        fields.update(bad)
        assert send(top, desc(**fields)) == (0, False)
    top.layer_symbol(0, Tag(0, 0, 0), range(10), seed=1)
    assert ids(top) == []
    top.sync(256, 3000)
    assert top.parts[0].outstanding() == (0, 0)


def test_symbol_served_once():
    top = Top()
    send(top, desc(symbols=(3, 4)))
    top.layer_symbol(0, Tag(0, 0, 3), range(4), seed=1)
    top.layer_symbol(0, Tag(0, 0, 3), range(4), seed=2)
    top.layer_symbol(0, Tag(0, 0, 4), range(4), seed=3)
    assert [s for s, _ in ids(top)] == [3, 4]


def test_retired_by_later_slot():
    top = Top()
    for k in range(16):
        send(top, desc(layer=7, slot=10, section=k, symbols=(1, 2)))
    top.layer_symbol(0, Tag(7, 10, 1), range(4), seed=1)
    assert top.parts[0].outstanding()[0] == 16
    top.layer_symbol(0, Tag(7, 11, 0), range(4), seed=2)
    top.sync(256, 200)
    assert top.parts[0].outstanding() == (0, 0)


def test_filling_half_blocks_retirement():
    top = Top()
    send(top, desc(layer=2, slot=4, section=1, symbols=(13,), count=20))
    send(top, desc(layer=2, slot=5, section=2, symbols=(0,), count=273, width=16))
    send(top, desc(layer=2, slot=5, section=3, symbols=(0,), count=1, width=8))
    top.layer_symbol(0, Tag(2, 5, 0), range(273), seed=1)
    top.layer_symbol(0, Tag(2, 4, 13), range(20), seed=2)
    assert [(s.tag.slot, s.desc.section) for s in top.parts[0].sections] == [
        (5, 2), (5, 3), (4, 1)]


def test_short_service_leaves_blocking_in_doubt():
    top = Top()
    send(top, desc(layer=2, slot=4, section=1, symbols=(13,), count=20))
    send(top, desc(layer=2, slot=5, section=2, symbols=(0,), count=1, width=8))
    top.layer_symbol(0, Tag(2, 5, 0), range(273), seed=1)
    with pytest.raises(TimingDependent):
        top.layer_symbol(0, Tag(2, 4, 13), range(20), seed=2)
