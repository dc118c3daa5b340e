# ----------------------------------------------------------------------------
# rdo_model.py  Reference model of the readout frames
# ----------------------------------------------------------------------------

import json
import sys
from collections import Counter
from dataclasses import dataclass, field

# ---------------------------------------------------------------- sizes

REGIONS        = 8
REGION_COLUMNS = 16
COLUMNS        = REGIONS * REGION_COLUMNS
ADDRESSES      = 1024
SRAM_DEPTH     = 256
ID_RANGE       = 1 << 16
COUNTER_LIMIT  = 0xFFFF
SLOT_RANGE     = range(4, 17)

# ---------------------------------------------------------------- frame codes

STROBE_HEADER  = 0x0FFD
REGION_HEADER  = 0x0FFE
TRAILER        = 0x0FFF
TRUNCATION     = 0x0FFA

FLAG_LOST      = 1 << 12
FLAG_FAULT     = 1 << 13
FLAG_TRUNCATED = 1 << 14
FLAG_RESERVED  = 1 << 15


class FrameError(ValueError):
    pass


def cluster_word(column, address, hit_map):
    if not 0 <= column < REGION_COLUMNS:
        raise ValueError(f"column {column} is outside a region")
    if not 0 <= address < ADDRESSES:
        raise ValueError(f"address {address} is out of range")
    if not 0 <= hit_map < 4:
        raise ValueError(f"hit map {hit_map} is out of range")
    return column << 12 | address << 2 | hit_map


def frame_codes():
    # Address 1023 with a nonzero map, and 1022 with map bit 1, need a hit
    # above 1023, so no cluster takes these 80 words.
    last = (ADDRESSES - 1) << 2
    before_last = (ADDRESSES - 2) << 2
    codes = {last | 1, last | 2, last | 3, before_last | 2, before_last | 3}
    return frozenset(column << 12 | code for column in range(16) for code in codes)


# ---------------------------------------------------------------- derived numbers

def recovery_spacing(recovery_cycles=3):
    read_line_set = 0
    matrix_sample = read_line_set + 1
    state_launched = matrix_sample + recovery_cycles
    state_captured = state_launched + 1
    return state_captured + 1


def stop_margin(region_columns=REGION_COLUMNS):
    return {
        "open clusters":             region_columns,
        "closed clusters":           region_columns,
        "grant and merge registers": 2,
        "registered fill level":     2,
        "spare":                     4,
    }


def stop_level(depth=SRAM_DEPTH):
    return depth - sum(stop_margin().values())


def count_width(depth=SRAM_DEPTH):
    return depth.bit_length()


def slot_count(strobe_slots):
    if strobe_slots not in SLOT_RANGE:
        raise ValueError(f"STROBE_SLOTS {strobe_slots} is outside 4 to 16")
    return strobe_slots + 1


def count_bits(strobe_slots):
    return slot_count(strobe_slots) * REGIONS * count_width()


# ---------------------------------------------------------------- records

@dataclass
class Strobe:
    hits: dict = field(default_factory=dict)
    held: int = 0


@dataclass
class MaskEvent:
    strobe: int
    column: int
    before_read: int


@dataclass
class Frame:
    id: int = 0
    regions: dict = field(default_factory=dict)
    flags: int = 0
    defined: bool = True

    def words(self, rng=None):
        # The order of a region's words is free, so the model keeps them
        # sorted and a testbench compares them as a set. rng shuffles them
        # to stand for any legal order.
        if not self.defined:
            raise ValueError(f"frame {self.id:#06x} follows a lost strobe and has no defined words")
        stream = [STROBE_HEADER, self.id]
        for region in sorted(self.regions):
            words = sorted(self.regions[region])
            if not words:
                continue
            if rng is not None:
                rng.shuffle(words)
            stream.append(REGION_HEADER | region << 12)
            stream.extend(words)
        stream.append(TRAILER | self.flags)
        return stream


@dataclass
class Status:
    strobe_count: int
    lost_count: int
    frame_count: int
    lost: bool
    fault: list
    mask: list


@dataclass
class Result:
    frames: list
    outcomes: list
    status: Status


# ---------------------------------------------------------------- merge

def merge(reads):
    clusters = []
    open_address = None
    open_map = 0
    previous = None
    faulty = False

    for address in reads:
        if previous is not None and address <= previous:
            faulty = True
            break
        previous = address

        offset = None if open_address is None else address - open_address
        if offset in (1, 2):
            open_map |= 1 << (offset - 1)
            continue
        if open_address is not None:
            clusters.append((open_address, open_map))
        open_address = address
        open_map = 0

    if open_address is not None:
        clusters.append((open_address, open_map))
    return clusters, faulty


# ---------------------------------------------------------------- readout

def check_inputs(strobes, masks, mask_events):
    if len(masks) != REGIONS:
        raise ValueError(f"{len(masks)} mask registers given, {REGIONS} expected")
    for region, value in enumerate(masks):
        if not 0 <= value <= 0xFFFF:
            raise ValueError(f"MASK{region} value {value:#x} is not 16 bits")

    for index, strobe in enumerate(strobes):
        for column, reads in strobe.hits.items():
            if not 0 <= column < COLUMNS:
                raise ValueError(f"strobe {index}: column {column} is out of range")
            for address in reads:
                if not 0 <= address < ADDRESSES:
                    raise ValueError(f"strobe {index}: column {column} address {address} is out of range")

    limits = [{} for _ in strobes]
    for event in mask_events:
        if not 0 <= event.strobe < len(strobes):
            raise ValueError(f"mask event at strobe {event.strobe} is outside the sequence")
        if not 0 <= event.column < COLUMNS or event.before_read < 0:
            raise ValueError(f"mask event {event} is out of range")
        if event.column in limits[event.strobe]:
            raise ValueError(f"two mask events for column {event.column} in strobe {event.strobe}")
        limits[event.strobe][event.column] = event.before_read
    return limits


def read_strobe(hits, limits, masked, faulty, frame):
    for column in sorted(set(hits) | set(limits)):
        if column in masked or column in faulty:
            continue

        # A mask set before read k lets reads 0 to k-1 merge, then closes
        # the open cluster.
        reads = list(hits.get(column, ()))
        if column in limits:
            reads = reads[:limits[column]]
            masked.add(column)

        clusters, fault = merge(reads)
        if fault:
            faulty.add(column)
            frame.flags |= FLAG_FAULT

        region, local = divmod(column, REGION_COLUMNS)
        for address, hit_map in clusters:
            frame.regions.setdefault(region, []).append(cluster_word(local, address, hit_map))

    for words in frame.regions.values():
        words.sort()


def column_registers(columns):
    registers = [0] * REGIONS
    for column in columns:
        region, local = divmod(column, REGION_COLUMNS)
        registers[region] |= 1 << local
    return registers


def run(strobes, masks=None, mask_events=(), strobe_slots=8):
    """Frames of one run from rst_n on.

    strobes holds every strobe sent to the matrix, lost ones included. Each
    gives the reads that every double column presents, in order, and held,
    the number of slots whose trailer has not been sent when it arrives.
    masks are the MASK0-7 values written before the first strobe, and a
    MaskEvent sets one more mask bit before the given read of a column.
    """
    slots = slot_count(strobe_slots)
    masks = list(masks) if masks is not None else [0] * REGIONS
    limits = check_inputs(strobes, masks, mask_events)

    masked = {region * REGION_COLUMNS + local
              for region, value in enumerate(masks)
              for local in range(REGION_COLUMNS) if value >> local & 1}
    faulty = set()
    frames = []
    outcomes = []
    lost = False
    lost_count = 0
    accepted = 0
    held_before = 0
    accepted_before = 0

    for index, strobe in enumerate(strobes):
        held = strobe.held
        if not 0 <= held <= min(held_before + accepted_before, slots):
            raise ValueError(f"strobe {index}: {held} held slots cannot follow {held_before}")
        held_before = held

        # Every held frame sends its trailer after the loss, so each carries
        # the lost flag. The matrix has latched the lost strobe, so the
        # regions are out of step and later contents are not defined.
        if held == slots:
            outcomes.append("lost")
            lost = True
            lost_count = min(lost_count + 1, COUNTER_LIMIT)
            for frame in frames[len(frames) - held:]:
                frame.flags |= FLAG_LOST
            masked.update(limits[index])
            accepted_before = 0
            continue

        outcomes.append("spare" if held == strobe_slots else "accepted")
        accepted_before = 1
        frame = Frame(id=accepted % ID_RANGE)
        accepted += 1

        if lost:
            frame.defined = False
            frame.flags = FLAG_LOST
            masked.update(limits[index])
        else:
            read_strobe(strobe.hits, limits[index], masked, faulty, frame)
        frames.append(frame)

    status = Status(strobe_count=accepted % ID_RANGE,
                    lost_count=lost_count,
                    frame_count=accepted % ID_RANGE,
                    lost=lost,
                    fault=column_registers(faulty),
                    mask=column_registers(masked))
    return Result(frames, outcomes, status)


# ---------------------------------------------------------------- stream

def frames_to_words(frames, rng=None):
    stream = []
    for frame in frames:
        stream.extend(frame.words(rng))
    return stream


def decode(words):
    codes = frame_codes()
    frames = []
    frame = None
    region = None
    id_next = False

    for position, word in enumerate(words):
        where = f"word {position} ({word:#06x})"
        if not 0 <= word <= 0xFFFF:
            raise FrameError(f"{where} is not a 16-bit word")

        if frame is None:
            if word != STROBE_HEADER:
                raise FrameError(f"{where} is outside a frame")
            frame = Frame()
            id_next = True
            continue

        if id_next:
            frame.id = word
            id_next = False
            continue

        code = word & 0xFFF
        if code == TRAILER:
            if word & (FLAG_TRUNCATED | FLAG_RESERVED):
                raise FrameError(f"{where} is a trailer with a reserved flag")
            if region is not None and not frame.regions[region]:
                raise FrameError(f"{where} ends region {region}, which has no words")
            frame.flags = word & 0xF000
            frames.append(frame)
            frame = None
            region = None
            continue

        if code == REGION_HEADER:
            number = word >> 12
            if number >= REGIONS:
                raise FrameError(f"{where} is a header of region {number}")
            if region is not None and number <= region:
                raise FrameError(f"{where} follows region {region}")
            if region is not None and not frame.regions[region]:
                raise FrameError(f"{where} ends region {region}, which has no words")
            region = number
            frame.regions[region] = []
            continue

        if word in codes:
            raise FrameError(f"{where} is a frame code inside a frame")
        if region is None:
            raise FrameError(f"{where} is a cluster word before any region header")
        frame.regions[region].append(word)

    if frame is not None:
        raise FrameError("the stream ends inside a frame")
    return frames


def compare(expected, actual):
    problems = []
    if len(expected) != len(actual):
        problems.append(f"{len(expected)} frames expected, {len(actual)} received")

    for index, (want, got) in enumerate(zip(expected, actual)):
        label = f"frame {index}"
        if want.id != got.id:
            problems.append(f"{label}: ID {got.id:#06x}, expected {want.id:#06x}")

        if not want.defined:
            if not got.flags & FLAG_LOST:
                problems.append(f"{label}: lost flag missing")
            continue

        if want.flags != got.flags:
            problems.append(f"{label}: flags {got.flags >> 12:#x}, expected {want.flags >> 12:#x}")

        for region in sorted(set(want.regions) | set(got.regions)):
            want_words = Counter(want.regions.get(region, ()))
            got_words = Counter(got.regions.get(region, ()))
            missing = sorted((want_words - got_words).elements())
            extra = sorted((got_words - want_words).elements())
            if missing:
                problems.append(f"{label}: region {region} lacks {', '.join(f'{w:#06x}' for w in missing)}")
            if extra:
                problems.append(f"{label}: region {region} has extra {', '.join(f'{w:#06x}' for w in extra)}")
    return problems


# ---------------------------------------------------------------- json

def number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def read_case(data):
    strobes = []
    for item in data["strobes"]:
        hits = {int(column): [number(address) for address in reads]
                for column, reads in item.get("hits", {}).items()}
        strobes.append(Strobe(hits=hits, held=item.get("held", 0)))

    return {
        "strobes":      strobes,
        "masks":        [number(value) for value in data.get("masks", [0] * REGIONS)],
        "mask_events":  [MaskEvent(**event) for event in data.get("mask_events", [])],
        "strobe_slots": data.get("strobe_slots", 8),
    }


def frame_record(frame):
    if frame.defined:
        return {"words": [f"0x{word:04X}" for word in frame.words()]}
    words = [STROBE_HEADER, frame.id, TRAILER | FLAG_LOST]
    return {"words": [f"0x{word:04X}" for word in words], "undefined": True}


def main(arguments):
    if len(arguments) != 1:
        sys.stderr.write("usage: rdo_model.py INPUT.json\n")
        return 2
    with open(arguments[0]) as handle:
        data = json.load(handle)

    result = run(**read_case(data.get("input", data)))
    status = result.status
    output = {
        "frames":   [frame_record(frame) for frame in result.frames],
        "outcomes": result.outcomes,
        "status":   {
            "strobe_count": status.strobe_count,
            "lost_count":   status.lost_count,
            "frame_count":  status.frame_count,
            "lost":         status.lost,
            "fault":        [f"0x{value:04X}" for value in status.fault],
            "mask":         [f"0x{value:04X}" for value in status.mask],
        },
    }
    json.dump(output, sys.stdout, indent=1)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
