# ----------------------------------------------------------------------------
# test_model.py  Tests of the frame reference model
# ----------------------------------------------------------------------------

import json
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import rdo_model  # noqa: E402

CASES = sorted((ROOT / "tests" / "cases").glob("*.json"))
BAD_CASES = sorted((ROOT / "tests" / "cases" / "bad").glob("*.json"))


def load(path):
    case = json.loads(path.read_text())
    result = rdo_model.run(**rdo_model.read_case(case["input"]))
    records = case["expected"]["frames"]
    stream = [rdo_model.number(word) for record in records for word in record["words"]]
    return case, result, records, stream


def hexes(values):
    return [f"{value:#06x}" for value in values]


# ---------------------------------------------------------------- hand cases

@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case(path):
    case, result, records, stream = load(path)
    expected = case["expected"]

    assert len(result.frames) == len(records)
    for frame, record in zip(result.frames, records):
        want = [rdo_model.number(word) for word in record["words"]]
        if record.get("undefined", False):
            assert not frame.defined
            assert [rdo_model.STROBE_HEADER, frame.id] == want[:2]
            assert want[-1] & rdo_model.FLAG_LOST
        else:
            assert frame.defined
            assert hexes(frame.words()) == hexes(want)

    decoded = rdo_model.decode(stream)
    assert rdo_model.compare(result.frames, decoded) == []

    if "outcomes" in expected:
        assert result.outcomes == expected["outcomes"]

    status = expected.get("status", {})
    for name, value in status.items():
        got = getattr(result.status, name)
        if isinstance(value, list):
            assert hexes(got) == hexes(rdo_model.number(item) for item in value), name
        else:
            assert got == value, name


# ---------------------------------------------------------------- bad expectations

@pytest.mark.parametrize("path", BAD_CASES, ids=[path.stem for path in BAD_CASES])
def test_bad_case_is_rejected(path):
    case, result, records, stream = load(path)

    if case["reject"] == "decoder":
        with pytest.raises(rdo_model.FrameError):
            rdo_model.decode(stream)
        return

    problems = rdo_model.compare(result.frames, rdo_model.decode(stream))
    assert problems, f"comparison accepted a wrong frame: {case['defect']}"
    assert all(problem.startswith(f"frame {case['frame']}:") for problem in problems), problems


# ---------------------------------------------------------------- frame codes

def test_frame_codes_are_unreachable_by_clusters():
    codes = rdo_model.frame_codes()
    assert len(codes) == 80

    for column in range(rdo_model.REGION_COLUMNS):
        for address in range(rdo_model.ADDRESSES):
            for hit_map in range(4):
                top = address + (2 if hit_map & 2 else 1 if hit_map else 0)
                if top >= rdo_model.ADDRESSES:
                    continue
                assert rdo_model.cluster_word(column, address, hit_map) not in codes

    frame_words = [rdo_model.STROBE_HEADER, rdo_model.TRUNCATION]
    frame_words += [rdo_model.REGION_HEADER | region << 12 for region in range(rdo_model.REGIONS)]
    frame_words += [rdo_model.TRAILER | flags << 12 for flags in range(16)]
    assert set(frame_words) <= codes


# ---------------------------------------------------------------- decoder

MALFORMED = {
    "missing trailer":         [0x0FFD, 0x0000, 0x0FFE, 0x0004],
    "word outside a frame":    [0x0004],
    "empty region":            [0x0FFD, 0x0000, 0x0FFE, 0x1FFE, 0x0004, 0x0FFF],
    "region order":            [0x0FFD, 0x0000, 0x3FFE, 0x0004, 0x1FFE, 0x0008, 0x0FFF],
    "region repeated":         [0x0FFD, 0x0000, 0x3FFE, 0x0004, 0x3FFE, 0x0008, 0x0FFF],
    "region 8":                [0x0FFD, 0x0000, 0x8FFE, 0x0004, 0x0FFF],
    "truncation marker":       [0x0FFD, 0x0000, 0x0FFE, 0x0004, 0x0FFA, 0x0FFF],
    "reserved code":           [0x0FFD, 0x0000, 0x0FFE, 0x0004, 0x3FFB, 0x0FFF],
    "header inside a frame":   [0x0FFD, 0x0000, 0x0FFD, 0x0001, 0x0FFF],
    "truncated flag":          [0x0FFD, 0x0000, 0x4FFF],
    "reserved flag":           [0x0FFD, 0x0000, 0x8FFF],
    "wider than 16 bits":      [0x0FFD, 0x10000, 0x0FFF],
}


@pytest.mark.parametrize("words", MALFORMED.values(), ids=MALFORMED.keys())
def test_decoder_rejects(words):
    with pytest.raises(rdo_model.FrameError):
        rdo_model.decode(words)


def test_id_word_may_equal_a_frame_code():
    frames = rdo_model.decode([0x0FFD, 0x0FFD, 0x0FFF, 0x0FFD, 0xFFFF, 0x1FFF])
    assert [frame.id for frame in frames] == [0x0FFD, 0xFFFF]
    assert [frame.flags for frame in frames] == [0, rdo_model.FLAG_LOST]


# ---------------------------------------------------------------- ids

def test_id_wraps_at_16_bits():
    strobes = [rdo_model.Strobe() for _ in range(rdo_model.ID_RANGE + 1)]
    result = rdo_model.run(strobes)

    assert result.frames[0].id == 0
    assert result.frames[-2].id == 0xFFFF
    assert result.frames[-1].id == 0
    assert result.status.strobe_count == 1

    decoded = rdo_model.decode(rdo_model.frames_to_words(result.frames))
    assert rdo_model.compare(result.frames, decoded) == []


# ---------------------------------------------------------------- input checks

def test_held_count_must_follow_arrivals():
    with pytest.raises(ValueError):
        rdo_model.run([rdo_model.Strobe(held=1)])
    with pytest.raises(ValueError):
        rdo_model.run([rdo_model.Strobe(held=0), rdo_model.Strobe(held=2)])
    with pytest.raises(ValueError):
        rdo_model.run([rdo_model.Strobe()], strobe_slots=17)
    with pytest.raises(ValueError):
        rdo_model.run([rdo_model.Strobe(hits={0: [1024]})])


# ---------------------------------------------------------------- random round trip

def random_reads(rng):
    address = rng.randrange(rdo_model.ADDRESSES)
    reads = []
    for _ in range(rng.randint(1, 6)):
        if address >= rdo_model.ADDRESSES:
            break
        reads.append(address)
        address += rng.randint(1, 4)
    if rng.random() < 0.05:
        reads.append(max(0, reads[-1] - rng.randint(0, 3)))
    return reads


def random_run(rng):
    strobe_slots = rng.choice([4, 8, 16])
    count = rng.randint(1, 16)
    strobes = []
    held = 0
    arrived = 0
    for _ in range(count):
        held = rng.randint(max(0, held + arrived - 2), min(held + arrived, strobe_slots + 1))
        arrived = int(held < strobe_slots + 1)
        columns = rng.sample(range(rdo_model.COLUMNS), rng.randint(0, 40))
        strobes.append(rdo_model.Strobe({column: random_reads(rng) for column in columns}, held))

    masks = [rng.getrandbits(16) if rng.random() < 0.2 else 0 for _ in range(rdo_model.REGIONS)]
    events = [rdo_model.MaskEvent(rng.randrange(count), column, rng.randint(0, 4))
              for column in rng.sample(range(rdo_model.COLUMNS), rng.randint(0, 6))]
    return rdo_model.run(strobes, masks, events, strobe_slots)


def stand_in_words(rng, frame):
    # Any well-formed contents stand for a frame that follows a lost strobe.
    codes = rdo_model.frame_codes()
    words = [rdo_model.STROBE_HEADER, frame.id]
    for region in sorted(rng.sample(range(rdo_model.REGIONS), rng.randint(0, 3))):
        words.append(rdo_model.REGION_HEADER | region << 12)
        for _ in range(rng.randint(1, 4)):
            word = rng.getrandbits(16)
            while word in codes:
                word = rng.getrandbits(16)
            words.append(word)
    words.append(rdo_model.TRAILER | rdo_model.FLAG_LOST | rng.choice([0, rdo_model.FLAG_FAULT]))
    return words


@pytest.mark.parametrize("seed", range(40))
def test_random_round_trip(seed):
    rng = random.Random(seed)
    result = random_run(rng)

    stream = []
    for frame in result.frames:
        stream += frame.words(rng) if frame.defined else stand_in_words(rng, frame)

    decoded = rdo_model.decode(stream)
    assert rdo_model.compare(result.frames, decoded) == []

    if len(result.frames) > 1:
        swapped = list(reversed(decoded))
        assert rdo_model.compare(result.frames, swapped) != []


# ---------------------------------------------------------------- derived numbers

def test_recovery_spacing():
    assert rdo_model.recovery_spacing() == 6


def test_stop_level():
    assert rdo_model.SRAM_DEPTH - rdo_model.stop_level() == 40
    assert rdo_model.stop_level() == 216


def test_count_width_and_slots():
    assert rdo_model.count_width() == 9
    assert rdo_model.slot_count(8) == 9
    assert rdo_model.count_bits(8) == 648
    assert [rdo_model.slot_count(slots) for slots in (4, 16)] == [5, 17]
