from dataclasses import dataclass, field

MONO10 = 1
MONO12 = 2
SYNC = 0xA5
MAX_WIDTH = 4096
BUFFER_ROWS = 1024
TAG_ENTRIES = 12
HEAD_DEPTH = 8

COUNTERS = ("LINES_STORED", "DROP_NO_SPACE", "ERR_SYNC", "ERR_FORMAT", "ERR_WIDTH", "ERR_SHORT", "ERR_LONG", "ERR_WINDOW")
COUNTER_WORD = {name: 0x10 + index for index, name in enumerate(COUNTERS)}

IRQ_NO_SPACE = 1
IRQ_HEADER = 2
IRQ_LENGTH = 4
IRQ_WINDOW = 8

STATUS_TIME_INVALID = 1
STATUS_MONO12 = 2
STATUS_WINDOWED = 4


def bits_of(format_code):
    return 12 if format_code == MONO12 else 10


def payload_beats(format_code, width):
    return (width * bits_of(format_code) + 31) // 32


def header_word(format_code, width, sync=SYNC, reserved=0):
    return (sync & 0xFF) << 24 | (format_code & 0xF) << 20 | (reserved & 0x7F) << 13 | (width & 0x1FFF)


def pack_pixels(format_code, pixels):
    bits = bits_of(format_code)
    stream = 0
    for index, value in enumerate(pixels):
        stream |= (value & ((1 << bits) - 1)) << (index * bits)
    return [(stream >> (32 * word)) & 0xFFFFFFFF for word in range(payload_beats(format_code, len(pixels)))]


def unpack_pixels(format_code, width, words):
    bits = bits_of(format_code)
    stream = 0
    for index, word in enumerate(words):
        stream |= (word & 0xFFFFFFFF) << (32 * index)
    return [(stream >> (index * bits)) & ((1 << bits) - 1) for index in range(width)]


def rows_of(pixels):
    """16-byte rows, pixel i at bytes 2i (low) and 2i+1, zero past the line's end."""
    rows = []
    for start in range(0, len(pixels), 8):
        row = 0
        for offset, value in enumerate(pixels[start:start + 8]):
            row |= value << (16 * offset)
        rows.append(row)
    return rows


@dataclass
class Beat:
    data: int
    user: bool = False
    last: bool = False
    keep: int = 0xF


@dataclass
class StoredLine:
    camera: int
    header_beat: int
    last_beat: int
    format_code: int
    pixels: list
    status: int
    host_time: int = 0
    encoder: int = 0
    epoch: int = 0

    @property
    def length(self):
        return 2 * len(self.pixels)

    @property
    def rows(self):
        return rows_of(self.pixels)


@dataclass
class Camera:
    number: int
    enable: bool = False
    window_enable: bool = False
    window_first: int = 0
    window_last: int = 0
    held_rows: int = 0
    held_lines: int = 0
    counters: dict = field(default_factory=lambda: dict.fromkeys(COUNTERS, 0))
    irq_status: int = 0
    beats: int = 0
    state: str = "idle"
    line: dict = None

    def count(self, name, irq_bit):
        self.counters[name] += 1
        self.irq_status |= irq_bit

    def release(self):
        """The merge has read every stored line."""
        self.held_rows = 0
        self.held_lines = 0

    def beat(self, beat, host_time=0, encoder=0, epoch=0, time_valid=True, held=False):
        """Takes one beat and returns the line it completes, if any. held: the merge is not reading."""
        index = self.beats
        self.beats += 1
        if beat.user:
            if self.state == "open":
                self.count("ERR_SHORT", IRQ_LENGTH)
            return self._header(beat, index, host_time, encoder, epoch, time_valid, held)
        if self.state == "idle":
            self.count("ERR_SYNC", IRQ_HEADER)
            return None
        if self.state == "skip":
            return None
        if self.state == "skip_long":
            if beat.last:
                self.state = "idle"
            return None
        line = self.line
        line["words"].append(beat.data)
        expected = payload_beats(line["format"], line["width"])
        if len(line["words"]) < expected:
            if beat.last:
                self.count("ERR_SHORT", IRQ_LENGTH)
                self.state = "idle"
            return None
        if not beat.last:
            self.count("ERR_LONG", IRQ_LENGTH)
            self.state = "skip_long"
            return None
        self.state = "idle"
        pixels = unpack_pixels(line["format"], line["width"], line["words"])
        stored = pixels[line["first"]:line["last"] + 1]
        self.counters["LINES_STORED"] += 1
        if held:
            self.held_rows += (2 * len(stored) + 15) // 16
            self.held_lines += 1
        return StoredLine(self.number, line["header_beat"], index, line["format"], stored, line["status"],
                          line["time"], line["encoder"], line["epoch"])

    def _header(self, beat, index, host_time, encoder, epoch, time_valid, held):
        word = beat.data
        sync = word >> 24 & 0xFF
        format_code = word >> 20 & 0xF
        width = word & 0x1FFF
        self.state = "skip"
        if not self.enable:
            return None
        if sync != SYNC:
            self.count("ERR_SYNC", IRQ_HEADER)
            return None
        if format_code not in (MONO10, MONO12):
            self.count("ERR_FORMAT", IRQ_HEADER)
            return None
        if width == 0 or width > MAX_WIDTH:
            self.count("ERR_WIDTH", IRQ_HEADER)
            return None
        first, last = 0, width - 1
        if self.window_enable:
            if self.window_first > self.window_last or self.window_first >= width:
                self.count("ERR_WINDOW", IRQ_WINDOW)
                return None
            first, last = self.window_first, min(self.window_last, width - 1)
        rows = (2 * (last - first + 1) + 15) // 16
        if held and (rows > BUFFER_ROWS - self.held_rows or self.held_lines >= TAG_ENTRIES):
            self.count("DROP_NO_SPACE", IRQ_NO_SPACE)
            return None
        if beat.last:
            self.count("ERR_SHORT", IRQ_LENGTH)
            self.state = "idle"
            return None
        status = (0 if time_valid else STATUS_TIME_INVALID) | (STATUS_MONO12 if format_code == MONO12 else 0)
        status |= STATUS_WINDOWED if self.window_enable else 0
        self.state = "open"
        self.line = {"format": format_code, "width": width, "first": first, "last": last, "words": [],
                     "header_beat": index, "status": status, "time": host_time, "encoder": encoder, "epoch": epoch}
        return None


def older(a, b):
    """Whether host time a is older than b by the wrap-safe compare on the low 32 bits."""
    return (a - b) % (1 << 32) >= 1 << 31


def aged(head_time, head_epoch, now, epoch):
    return (now - head_time) % (1 << 32) >= 1 << 30 or head_epoch != epoch


def pick(heads, now, epoch):
    """Index of the camera picked from heads (a StoredLine or None per camera)."""
    waiting = [k for k, line in enumerate(heads) if line is not None]
    if not waiting:
        return None
    old = [k for k in waiting if aged(heads[k].host_time, heads[k].epoch, now, epoch)]
    if old:
        return min(old)
    best = waiting[0]
    for k in waiting[1:]:
        if older(heads[k].host_time, heads[best].host_time):
            best = k
    return best


@dataclass
class Ring:
    base: int
    size: int
    write: int = 0


class Merge:
    """Places picked lines into the rings and writes them into host memory."""

    def __init__(self, rings):
        self.rings = rings
        self.memory = {}
        self.strobes = {}
        self.descriptors = []

    def place(self, line, now, epoch):
        ring = self.rings[line.camera]
        offset = ring.write
        rows = line.rows
        is_aged = (now - line.host_time) % (1 << 32) >= 1 << 30
        stale = line.epoch != epoch
        status = line.status | (0x40 if is_aged else 0) | (0x80 if stale else 0)
        descriptor = (line.host_time & (1 << 48) - 1) | (line.encoder & 0xFFFFFFFF) << 48 | offset << 80
        descriptor |= line.length << 104 | line.camera << 118 | status << 120
        self.descriptors.append(descriptor)
        for index, row in enumerate(rows):
            address = ring.base // 16 + (offset + index) % ring.size
            strobe = 0xFFFF
            if index == len(rows) - 1 and line.length % 16:
                strobe = (1 << line.length % 16) - 1
            self.memory[address] = row
            self.strobes[address] = strobe
        ring.write = (offset + len(rows)) % ring.size
        return descriptor

    def run(self, lines_by_camera, now=0, epoch=0):
        """Picks every waiting line in the order of the pick rule, all heads present at once."""
        queues = [list(lines) for lines in lines_by_camera]
        order = []
        while any(queues):
            camera = pick([queue[0] if queue else None for queue in queues], now, epoch)
            line = queues[camera].pop(0)
            self.place(line, now, epoch)
            order.append(line)
        return order


class Hymettus:
    """Four cameras and the merge: beats in, descriptors, host memory and counters out."""

    def __init__(self, ring_bases, ring_sizes):
        self.cameras = [Camera(k, enable=True) for k in range(4)]
        self.merge = Merge([Ring(base, size) for base, size in zip(ring_bases, ring_sizes)])
        self.waiting = [[] for _ in range(4)]
        self.held = False

    def beat(self, camera, beat, host_time=0, encoder=0, epoch=0, time_valid=True):
        line = self.cameras[camera].beat(beat, host_time, encoder, epoch, time_valid, self.held)
        if line is not None:
            self.waiting[camera].append(line)
        return line

    def pick_all(self, now=0, epoch=0):
        """Picks every stored line as if all heads were present at once, and frees the buffers."""
        order = self.merge.run(self.waiting, now, epoch)
        self.waiting = [[] for _ in range(4)]
        for camera in self.cameras:
            camera.release()
        return order

    def counters(self):
        return [dict(camera.counters) for camera in self.cameras]


def bursts(address, rows):
    """AXI bursts (address, beats) of one line's rows, split at 4 KB and at 256 beats."""
    result = []
    while rows:
        room = (4096 - address % 4096) // 16
        beats = min(rows, room, 256)
        result.append((address, beats))
        address += 16 * beats
        rows -= beats
    return result


RELEASES = ("1.0", "1.1", "1.2")
CARD_RELEASE = {"standard": "1.0", "customer": "1.2"}
TOP_ID = {("standard", "1.0"): 0x48594D01, ("customer", "1.0"): 0x48594D01, ("customer", "1.1"): 0x48594D02,
          ("customer", "1.2"): 0x48594D03}
TOP_ID_WORD = 0x000
ENC_COUNT_WORD = 0x00C
ENC_CTRL_WORD = 0x00D
ENC_STATUS_WORD = 0x00E
ENC_INDEX_COUNT_WORD = 0x010
COUNT_MASK = 0xFFFFFFFF


class EncoderDecoder:
    """The top's count after the synchronizers and filter, one call per core cycle on the registered flags."""

    def __init__(self):
        self.reset()

    def reset(self, index_level=False):
        """index_level: encoder_index held through the reset, taken as settled so that it gives no index."""
        self.clear_on_index = False
        self.reverse = False
        self.filter_enable = True
        self.index_falling = False
        self.count = 0
        self.index_count = 0
        self.status = 0
        self.index_level = index_level
        self.index_flag = False

    def cycle(self, step=False, up=True, index=False, error=False, clear=False, index_level=None):
        """up: A leads B, before ENC_CTRL[1]. clear: the core-side pulse of an ENC_CTRL[8] command.
        index_level: the filtered encoder_index in this cycle, held when None. Its edge is judged with
        index_falling as it stands in this cycle and raises the index flag of the next cycle."""
        assert not (step and error)
        index = index or self.index_flag

        # Edge select, both levels inverted together
        if index_level is None:
            index_level = self.index_level
        self.index_flag = bool(index_level != self.index_falling and self.index_level == self.index_falling)
        self.index_level = index_level

        stepped = self.count
        if step:
            stepped = (self.count + (1 if up != self.reverse else -1)) & COUNT_MASK

        # Taken before any clear, with this cycle's step
        if index:
            self.index_count = stepped
            self.status |= 1
        if error:
            self.status |= 2

        if clear or (index and self.clear_on_index):
            self.count = 0
        else:
            self.count = stepped


def has_feature(card, release, first):
    """Whether a customer's card feature first built at release first is there. None: the card's own release."""
    release = release or CARD_RELEASE[card]
    return card == "customer" and RELEASES.index(release) >= RELEASES.index(first)


def read_top_register(card, word, decoder, release=None):
    """Top register read, sampled before the decoder's next cycle."""
    if word == TOP_ID_WORD:
        return TOP_ID[card, release or CARD_RELEASE[card]]
    if word == ENC_COUNT_WORD:
        return decoder.count
    if word == ENC_CTRL_WORD:
        value = int(decoder.clear_on_index) | int(decoder.reverse) << 1 | int(decoder.filter_enable) << 2
        return value | int(decoder.index_falling) << 3
    if word == ENC_STATUS_WORD:
        return decoder.status
    if word == ENC_INDEX_COUNT_WORD and has_feature(card, release, "1.1"):
        return decoder.index_count
    return 0


def write_encoder_control(card, value, decoder, release=None):
    """ENC_CTRL write, applied from the decoder's next cycle. Bit 8 reaches the decoder as cycle(clear=True)."""
    decoder.clear_on_index = bool(value & 1)
    decoder.reverse = bool(value & 2)
    decoder.filter_enable = bool(value & 4)
    decoder.index_falling = bool(value & 8) and has_feature(card, release, "1.2")


def signed(value):
    return value - (1 << 32) if value & 1 << 31 else value


def turn(decoder, lines, direction, index_on_edge):
    """One revolution of a lines-per-turn encoder, one edge every other cycle, index at the end."""
    for _ in range(4 * lines - 1):
        decoder.cycle(step=True, up=direction > 0)
        decoder.cycle()
    if index_on_edge:
        decoder.cycle(step=True, up=direction > 0, index=True)
    else:
        decoder.cycle(step=True, up=direction > 0)
        decoder.cycle(index=True)
    decoder.cycle()


def self_test():
    pixels = [(index * 37) & 0x3FF for index in range(13)]
    assert unpack_pixels(MONO10, 13, pack_pixels(MONO10, pixels)) == pixels
    assert payload_beats(MONO12, 4096) == 1536 and payload_beats(MONO10, 4096) == 1280
    camera = Camera(0, enable=True)
    words = pack_pixels(MONO10, pixels)
    assert camera.beat(Beat(header_word(MONO10, 13), user=True)) is None
    for index, word in enumerate(words):
        line = camera.beat(Beat(word, last=index == len(words) - 1))
    assert line.pixels == pixels and line.length == 26
    camera.beat(Beat(header_word(MONO10, 13), user=True, last=True))
    for index, word in enumerate(words):
        assert camera.beat(Beat(word, last=index == len(words) - 1)) is None
    assert camera.counters["ERR_SHORT"] == 1 and camera.counters["ERR_SYNC"] == len(words)
    assert camera.counters["LINES_STORED"] == 1 and camera.held_rows == 0
    assert bursts(0xFF0, 3) == [(0xFF0, 1), (0x1000, 2)]
    assert older(0xFFFFFFF0, 0x10) and not older(0x10, 0xFFFFFFF0)
    heads = [StoredLine(k, 0, 0, MONO10, [0], 0, host_time=t) for k, t in enumerate((50, 40, 40, 60))]
    assert pick(heads, 100, 0) == 1
    heads[3].epoch = 1
    assert pick(heads, 100, 0) == 3

    # Index capture between edges and on an edge, both directions
    for reverse in (False, True):
        for clear_on_index in (False, True):
            decoder = EncoderDecoder()
            decoder.reverse = reverse
            decoder.clear_on_index = clear_on_index
            sign = -1 if reverse else 1
            for _ in range(5):
                decoder.cycle(step=True)
            decoder.cycle(index=True)
            assert signed(decoder.index_count) == 5 * sign
            assert signed(decoder.count) == (0 if clear_on_index else 5 * sign)
            decoder.cycle(step=True, index=True)
            start = 0 if clear_on_index else 5 * sign
            assert signed(decoder.index_count) == start + sign
            assert signed(decoder.count) == (0 if clear_on_index else start + sign)
            decoder.cycle(step=True, up=False)
            assert signed(decoder.index_count) == start + sign and decoder.status == 1

    # Count clear and quadrature error at an index
    decoder = EncoderDecoder()
    for _ in range(7):
        decoder.cycle(step=True)
    decoder.cycle(step=True, index=True, clear=True)
    assert decoder.count == 0 and decoder.index_count == 8
    decoder.cycle(clear=True)
    decoder.reverse = True
    assert decoder.index_count == 8
    decoder.cycle(step=True)
    decoder.cycle(error=True, index=True)
    assert decoder.index_count == COUNT_MASK and decoder.count == COUNT_MASK and decoder.status == 3
    decoder.clear_on_index = True
    decoder.cycle(error=True, index=True)
    assert decoder.index_count == COUNT_MASK and decoder.count == 0
    decoder.cycle(error=True)
    assert decoder.index_count == COUNT_MASK

    # 1,024-line encoder with clear on index, every turn 4,096
    for direction in (1, -1):
        for index_on_edge in (True, False):
            decoder = EncoderDecoder()
            decoder.clear_on_index = True
            for _ in range(4):
                turn(decoder, 1024, direction, index_on_edge)
                assert signed(decoder.index_count) == 4096 * direction
                assert decoder.count == 0

    # Register reads by card and release, and reset
    assert read_top_register("standard", TOP_ID_WORD, decoder) == 0x48594D01
    assert read_top_register("customer", TOP_ID_WORD, decoder) == 0x48594D03
    assert read_top_register("customer", TOP_ID_WORD, decoder, "1.1") == 0x48594D02
    assert read_top_register("customer", ENC_INDEX_COUNT_WORD, decoder) == (-4096) & COUNT_MASK
    assert read_top_register("customer", ENC_INDEX_COUNT_WORD, decoder, "1.0") == 0
    assert read_top_register("standard", ENC_INDEX_COUNT_WORD, decoder) == 0
    decoder.reset()
    assert read_top_register("customer", ENC_INDEX_COUNT_WORD, decoder) == 0
    assert read_top_register("customer", ENC_CTRL_WORD, decoder) == 0x4

    # ENC_CTRL[3] read-back, reserved on the standard card and at 1.1
    for card, release, expected in (("customer", None, 0xF), ("customer", "1.1", 0x7), ("standard", None, 0x7)):
        decoder = EncoderDecoder()
        write_encoder_control(card, 0x10F, decoder, release)
        assert read_top_register(card, ENC_CTRL_WORD, decoder, release) == expected
        write_encoder_control(card, 0x8, decoder, release)
        assert read_top_register(card, ENC_CTRL_WORD, decoder, release) == expected & 0x8

    # Falling-edge index between edges and on an edge, both directions
    for reverse in (False, True):
        for clear_on_index in (False, True):
            decoder = EncoderDecoder()
            decoder.reset(index_level=True)
            write_encoder_control("customer", 0xC | int(reverse) << 1 | int(clear_on_index), decoder)
            sign = -1 if reverse else 1
            for _ in range(5):
                decoder.cycle(step=True)
            decoder.cycle(index_level=False)
            assert decoder.status == 0
            decoder.cycle()
            assert signed(decoder.index_count) == 5 * sign and decoder.status == 1
            assert signed(decoder.count) == (0 if clear_on_index else 5 * sign)
            start = signed(decoder.count)
            decoder.status = 0
            decoder.cycle(index_level=True)
            decoder.cycle(step=True)
            assert signed(decoder.index_count) == 5 * sign and decoder.status == 0
            decoder.cycle(step=True, index_level=False)
            decoder.cycle(step=True)
            assert signed(decoder.index_count) == start + 3 * sign and decoder.status == 1
            assert signed(decoder.count) == (0 if clear_on_index else start + 3 * sign)

    # 1,024-line encoder with a falling index on the last edge, every turn 4,096
    for direction in (1, -1):
        decoder = EncoderDecoder()
        write_encoder_control("customer", 0xD, decoder)
        for _ in range(4):
            decoder.cycle(index_level=True)
            for _ in range(4 * 1024 - 2):
                decoder.cycle(step=True, up=direction > 0)
                decoder.cycle()
            decoder.cycle(step=True, up=direction > 0, index_level=False)
            decoder.cycle(step=True, up=direction > 0)
            decoder.cycle()
            assert signed(decoder.index_count) == 4096 * direction and decoder.count == 0

    # Writes of ENC_CTRL[3] with the input held give no index, status, capture or clear
    for level in (False, True):
        decoder = EncoderDecoder()
        decoder.reset(index_level=level)
        for value in (0x9, 0x1, 0x9, 0x1):
            write_encoder_control("customer", value, decoder)
            decoder.cycle(step=True, index_level=level)
            decoder.cycle(index_level=level)
        assert decoder.status == 0 and decoder.index_count == 0 and decoder.count == 4

    # ENC_CTRL[3] written in the cycle of an edge: the edge is judged with the bit of its own cycle
    for before, after, rising, new_setting, indexes in (
            (0, 1, True, True, 0), (0, 1, True, False, 1), (0, 1, False, True, 1), (0, 1, False, False, 0),
            (1, 0, True, True, 1), (1, 0, True, False, 0), (1, 0, False, True, 0), (1, 0, False, False, 1)):
        decoder = EncoderDecoder()
        decoder.reset(index_level=not rising)
        write_encoder_control("customer", 0x1 | before << 3, decoder)
        decoder.cycle(step=True)
        if new_setting:
            write_encoder_control("customer", 0x1 | after << 3, decoder)
        decoder.cycle(step=True, index_level=rising)
        if not new_setting:
            write_encoder_control("customer", 0x1 | after << 3, decoder)
        decoder.cycle(step=True)
        decoder.cycle()
        assert decoder.status == indexes
        assert decoder.index_count == 3 * indexes and decoder.count == (0 if indexes else 3)

    block = Hymettus([0x1000 * (k + 1) * 16 for k in range(4)], [256] * 4)
    for camera, start in ((2, 30), (0, 10), (1, 20)):
        block.beat(camera, Beat(header_word(MONO12, 3), user=True), host_time=start)
        for index, word in enumerate(pack_pixels(MONO12, [1, 2, 3])):
            block.beat(camera, Beat(word, last=index == 1))
    assert [line.camera for line in block.pick_all(now=40)] == [0, 1, 2]
    assert len(block.merge.descriptors) == 3 and block.merge.rings[0].write == 1


if __name__ == "__main__":
    self_test()
    print("model self-test passed")
