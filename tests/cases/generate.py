#!/usr/bin/env python3
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import hymettus_model as model  # noqa: E402

BEAT = 0x01
WRITE = 0x02
SETTLE = 0x03
DRAIN = 0x04
LINE = 0x10
ROW = 0x11
COUNTER = 0x12
IRQ = 0x13
END = 0xFF

CAMERA_BASE = 0x1000
MERGE_CTRL = 0x5000
CAMERA_CTRL = 0x000
WINDOW0_FIRST = 0x004
WINDOW0_LAST = 0x005
WINDOW_CTRL = 0x006


def word(kind, payload):
    return f"{kind:02x}{payload:032x}"


class Case:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.cameras = [model.Camera(k, enable=True) for k in range(4)]
        self.commands = []
        self.lines = []
        self.held = False

    def camera_register(self, camera, register, value):
        self.commands.append(word(WRITE, (CAMERA_BASE + 0x1000 * camera + 4 * register) << 32 | value))

    def write_merge(self, enable):
        self.commands.append(word(WRITE, MERGE_CTRL << 32 | int(enable)))
        self.held = not enable

    def window(self, camera, enable, first, last):
        state = self.cameras[camera]
        state.window_enable, state.window_first, state.window_last = enable, first, last
        self.camera_register(camera, WINDOW0_FIRST, first)
        self.camera_register(camera, WINDOW0_LAST, last)
        self.camera_register(camera, WINDOW_CTRL, int(enable))

    def enable(self, camera, on):
        self.cameras[camera].enable = on
        self.camera_register(camera, CAMERA_CTRL, int(on))

    def beat(self, camera, data, user=False, last=False, gap=0):
        keep = self.random.randrange(16)
        self.commands.append(word(BEAT, camera << 96 | gap << 80 | int(user) << 65 | int(last) << 64 | keep << 32 | data))
        line = self.cameras[camera].beat(model.Beat(data, user, last, keep), held=self.held)
        if line is not None:
            self.lines.append(line)

    def pixels(self, format_code, width):
        mask = (1 << model.bits_of(format_code)) - 1
        return [self.random.randrange(mask + 1) for _ in range(width)]

    def line(self, camera, format_code, width, payload=None, last_at=None, extra=0, end_with_last=True,
             header=None, header_last=False):
        """One line; payload limits the beats sent, last_at puts tlast early, extra adds beats past the end."""
        words = model.pack_pixels(format_code, self.pixels(format_code, width)) if width else [0]
        if payload is not None:
            words = (words + [self.random.randrange(1 << 32) for _ in range(payload)])[:payload]
        words += [self.random.randrange(1 << 32) for _ in range(extra)]
        if header is None:
            header = model.header_word(format_code, width, reserved=self.random.randrange(128))
        self.beat(camera, header, user=True, last=header_last, gap=self.random.randrange(30))
        for index, data in enumerate(words):
            if last_at is not None:
                last = index == last_at
            else:
                last = end_with_last and index == len(words) - 1
            self.beat(camera, data, last=last)
            if last_at is not None and index == last_at:
                break

    def settle(self, cycles=40):
        self.commands.append(word(SETTLE, cycles))

    def drain(self):
        self.commands.append(word(DRAIN, 0))
        for state in self.cameras:
            state.release()

    def expected_lines(self):
        out = []
        for line in self.lines:
            out.append(word(LINE, line.camera << 96 | line.header_beat << 64 | line.last_beat << 32 | line.length << 16 | line.status))
            out += [word(ROW, row) for row in line.rows]
        return out

    def expected_counters(self):
        out = []
        for state in self.cameras:
            for name, value in state.counters.items():
                out.append(word(COUNTER, state.number << 96 | model.COUNTER_WORD[name] << 64 | value))
            out.append(word(IRQ, state.number << 96 | state.irq_status))
        return out


def error_lines(case, camera):
    """Every header and length error once on one camera, between good lines of both formats."""
    M10, M12 = model.MONO10, model.MONO12
    other = M12 if camera % 2 else M10
    case.line(camera, M10, 100 + camera)
    case.line(camera, M10, 10, payload=0, header=model.header_word(M10, 10, sync=0x5A), header_last=True)
    case.line(camera, M12, 33)
    for _ in range(1 + camera):
        case.beat(camera, case.random.randrange(1 << 32))
    case.line(camera, other, 1)
    case.line(camera, M10, 16, payload=5, header=model.header_word(M10, 16, sync=0xA4))
    case.line(camera, M10, 30, payload=10, header=model.header_word(0x3, 30))
    case.line(camera, M10, 30, payload=4, header=model.header_word(0x0 if camera % 2 else 0xF, 30))
    case.line(camera, M12, 200 - camera)
    case.line(camera, M10, 0, payload=3, header=model.header_word(M10, 0))
    case.line(camera, M10, 0, payload=5, header=model.header_word(M10, 4097))
    case.line(camera, M10, 0, payload=2, header=model.header_word(M12, 8191))
    case.line(camera, other, 64)
    case.line(camera, M10, 256, last_at=19)
    case.line(camera, M10, 10)
    case.line(camera, M10, 256, payload=30, end_with_last=False)
    case.line(camera, M12, 20)
    case.line(camera, M12, 64, extra=5)
    case.line(camera, M10, 3)
    case.line(camera, M10, 32, end_with_last=False)
    case.line(camera, M10, 17)
    case.line(camera, M10, 10, payload=0, header_last=True)
    case.line(camera, M12, 5, header_last=True)
    case.line(camera, M10, 9, payload=2, header_last=True, end_with_last=False)
    case.line(camera, other, 4096 if camera == 1 else 5)


def header_errors():
    case = Case(11)
    M10, M12 = model.MONO10, model.MONO12

    # Header, format, width, short and long errors on every camera
    for camera in range(4):
        error_lines(case, camera)
    case.settle()
    case.drain()

    # Windows: clipped, exact and empty, on every camera
    windows = ((500, 600), (0, 0), (4095, 4095), (37, 2000))
    for camera, (first, last) in enumerate(windows):
        case.window(camera, True, first, last)
    for camera, (first, last) in enumerate(windows):
        case.line(camera, M10, 1000)
        case.line(camera, M12, 550)
        case.line(camera, M10, max(first, 1))
        case.line(camera, M12, first + 1)
        case.line(camera, M12, 800, last_at=49)
        case.line(camera, M10, 100, header_last=True)
        case.line(camera, M10, 4096)
    case.settle()
    case.drain()
    for camera in range(4):
        case.window(camera, True, 300, 200)
    for camera in range(4):
        case.line(camera, M10, 1000)
    case.settle()
    for camera in range(4):
        case.window(camera, False, 300, 200)
        case.line(camera, M12, 123)

    # A disabled camera skips its lines without counting them
    case.settle()
    for camera in (1, 3):
        case.enable(camera, False)
    for camera in range(4):
        case.line(camera, M10, 40)
    case.settle()
    for camera in (1, 3):
        case.enable(camera, True)
        case.line(camera, M12, 60)
    case.settle()
    case.drain()

    # No space: the merge holds back while every camera receives three full lines
    case.write_merge(False)
    for camera in range(4):
        for _ in range(3):
            case.line(camera, M12 if camera % 2 else M10, 4096)
        case.line(camera, M10, 4096 if camera % 2 else 8, payload=0, header_last=True)
    case.settle(100)
    case.write_merge(True)
    case.drain()
    return case


def write(path, case):
    lines = ["// Generated by tests/cases/generate.py with the reference model; do not edit."]
    lines += case.expected_lines() + case.commands + case.expected_counters() + [word(END, 0)]
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    write(Path(__file__).resolve().parent / "header_errors.hex", header_errors())
