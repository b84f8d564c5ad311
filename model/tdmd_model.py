#!/usr/bin/env python3
"""Bit-exact reference model of the tdmd demodulator."""

import argparse
import os
import sys

MASK24 = (1 << 24) - 1
BUFFER_SIZE = 8192
RECORD_LIMIT = 8192

ADDR_ID = 0x000
ADDR_EARLY = 0x004
ADDR_LOOP0 = 0x008
ADDR_LOOP1 = 0x00C
ADDR_DEMAP = 0x010
ADDR_OFFSET = 0x014
ADDR_LOCK = 0x018
ADDR_STATUS = 0x020
ADDR_STICKY = 0x024
ADDR_CARRIER = 0x100

RESET_VALUES = {
    ADDR_EARLY: 0x00000000,
    ADDR_LOOP0: 0x00000C06,
    ADDR_LOOP1: 0x00000C06,
    ADDR_DEMAP: 0x00004040,
    ADDR_OFFSET: 0x0000006A,
    ADDR_LOCK: 0x01800100,
}

WRITE_MASKS = {
    ADDR_EARLY: 0x0000000F,
    ADDR_LOOP0: 0x00001F1F,
    ADDR_LOOP1: 0x00001F1F,
    ADDR_DEMAP: 0x0000FFFF,
    ADDR_OFFSET: 0x000000FF,
    ADDR_LOCK: 0xFFFFFFFF,
}

STICKY_MASK = 0x3FF


def sat(value, limit):
    return -limit if value < -limit else limit if value > limit else value


def quarter_wave_table(width):
    one = 1 << 30
    full_scale = (1 << (width - 1)) - 1
    table = []
    for k in range(256):
        x = (3373259426 * (2 * k + 1)) >> 10
        x2 = (x * x) >> 30
        t = one
        for divisor in (110, 72, 42, 20, 6):
            t = one - ((x2 * t) >> 30) // divisor
        s = (x * t) >> 30
        table.append((full_scale * s + (1 << 29)) >> 30)
    return table


def table_cos_sin(table, phase):
    quadrant = phase >> 22
    step = (phase >> 14) & 0xFF
    sine = table[step]
    cosine = table[255 - step]
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def derotate(sample_i, sample_q, cosine, sine):
    y_i = (sample_i * cosine + sample_q * sine + 512) >> 10
    y_q = (sample_q * cosine - sample_i * sine + 512) >> 10
    return y_i, y_q


def strip(y_i, y_q):
    z_r = abs(y_i) + abs(y_q)
    z_i = (-y_q if y_i < 0 else y_q) - (-y_i if y_q < 0 else y_i)
    return z_r, z_i


class Config:
    """One set of configuration registers, as raw register values."""

    def __init__(self, values=None):
        self.values = dict(RESET_VALUES if values is None else values)

    def copy(self):
        return Config(self.values)

    @property
    def early(self):
        return self.values[ADDR_EARLY]

    def loop(self, datapath):
        return self.values[ADDR_LOOP1 if datapath else ADDR_LOOP0]

    @property
    def base_gain(self):
        return self.values[ADDR_DEMAP] & 0xFF

    @property
    def overlay_gain(self):
        return (self.values[ADDR_DEMAP] >> 8) & 0xFF

    @property
    def offset_gain(self):
        return self.values[ADDR_OFFSET] & 0xFF

    @property
    def lock_on(self):
        return self.values[ADDR_LOCK] & 0xFFFF

    @property
    def lock_off(self):
        return (self.values[ADDR_LOCK] >> 16) & 0xFFFF


class Carrier:
    __slots__ = ("phase", "frequency", "amplitude", "offset", "noise", "lock")

    def __init__(self):
        self.phase = 0
        self.frequency = 0
        self.amplitude = 0
        self.offset = 0
        self.noise = 0
        self.lock = 0


class Word:
    """One lane word. A late word has overlay None until its ensemble completes it."""

    __slots__ = ("slot", "frame", "base0", "base1", "overlay", "overlay_valid", "combined")

    def __init__(self, slot, frame, base0, base1, overlay, overlay_valid, combined):
        self.slot = slot
        self.frame = frame
        self.base0 = base0
        self.base1 = base1
        self.overlay = overlay
        self.overlay_valid = overlay_valid
        self.combined = combined

    @property
    def complete(self):
        return self.overlay is not None

    def fields(self):
        return (self.slot, self.frame, self.base0, self.base1, self.overlay,
                self.overlay_valid, self.combined)

    def line(self):
        return "%x %x %02x %02x %02x %x %x" % (
            self.slot, self.frame, self.base0 & 0x1F, self.base1 & 0x1F,
            self.overlay & 0x1F, self.overlay_valid, self.combined)


class Ensemble:
    """Diversity buffer, read and write indices and frame-start record of one ensemble."""

    def __init__(self):
        self.reset()

    def reset(self):
        # The SRAM is not cleared by reset, but no aligned read can reach an
        # entry written before it, so the model marks every entry unwritten to
        # catch a read that would.
        self.buffer = [None] * BUFFER_SIZE
        self.write_index = 0
        self.read_index = 0
        self.count = 0
        self.aligned = False
        self.record_valid = False
        self.record_index = 0
        self.record_age = 0
        self.waiting = None
        self.align_drop = False
        self.no_record = False

    def drop(self):
        self.aligned = False
        self.align_drop = True

    def store(self, overlay, frame):
        if self.aligned and self.count == BUFFER_SIZE:
            self.drop()

        index = self.write_index
        self.buffer[index] = sat(overlay, 7)
        self.write_index = (index + 1) % BUFFER_SIZE
        if self.aligned:
            self.count += 1

        if frame:
            self.record_valid = True
            self.record_index = index
            self.record_age = 0
        elif self.record_valid:
            if self.record_age + 1 == RECORD_LIMIT:
                self.record_valid = False
            else:
                self.record_age += 1

    def combine(self, overlay, frame):
        """Process a late symbol and return its lane overlay and combined bit."""
        if frame:
            if not self.aligned:
                if self.record_valid:
                    self.read_index = self.record_index
                    self.count = self.record_age + 1
                    self.aligned = True
                    self.record_valid = False
                else:
                    self.no_record = True
            else:
                if not (self.record_valid and self.record_index == self.read_index):
                    self.drop()
                self.record_valid = False

        if self.aligned and self.count == 0:
            self.drop()

        if not self.aligned:
            return overlay, 0

        partner = self.buffer[self.read_index]
        if partner is None:
            raise AssertionError("aligned read of an unwritten buffer entry")
        self.read_index = (self.read_index + 1) % BUFFER_SIZE
        self.count -= 1
        return partner + sat(overlay, 7), 1


class Diversity:
    """Role selection, late-first ordering and lane of one datapath."""

    def __init__(self, number):
        self.number = number
        self.ensembles = [Ensemble(), Ensemble()]
        self.words = []

    def reset(self):
        for ensemble in self.ensembles:
            ensemble.reset()

    def accept(self, slot, frame, base0, base1, overlay, early_bits):
        ensemble_number = 2 * self.number + (slot >> 1)
        ensemble = self.ensembles[slot >> 1]
        early_b = (early_bits >> ensemble_number) & 1
        is_early = (slot & 1) == early_b

        if is_early:
            word = Word(slot, frame, base0, base1, 0, 0, 0)
            self.words.append(word)
            ensemble.store(overlay, frame)
            if ensemble.waiting is not None:
                late_word, late_overlay, late_frame = ensemble.waiting
                ensemble.waiting = None
                late_word.overlay, late_word.combined = ensemble.combine(late_overlay, late_frame)
            return

        word = Word(slot, frame, base0, base1, None, 1, 0)
        self.words.append(word)
        if early_b:
            # The late satellite has the lower slot, so its symbol waits for
            # the early symbol of the same rotation.
            if ensemble.waiting is not None:
                raise AssertionError("two late symbols waiting in one ensemble")
            ensemble.waiting = (word, overlay, frame)
        else:
            word.overlay, word.combined = ensemble.combine(overlay, frame)

    def change_early(self, old_bits, new_bits):
        for local, ensemble in enumerate(self.ensembles):
            bit = 1 << (2 * self.number + local)
            if (old_bits ^ new_bits) & bit == 0:
                continue
            if ensemble.waiting is not None:
                word, overlay, _frame = ensemble.waiting
                ensemble.waiting = None
                word.overlay, word.combined = overlay, 0
            if ensemble.aligned:
                ensemble.drop()
            ensemble.record_valid = False

    def pending(self):
        return sum(1 for ensemble in self.ensembles if ensemble.waiting is not None)


class Datapath:
    """Input stage, carrier loop, estimator and demapper of one datapath."""

    def __init__(self, number, width, table):
        self.number = number
        self.width = width
        self.table = table
        self.diversity = Diversity(number)
        self.reset()

    def reset(self):
        self.expected_slot = 0
        self.carriers = [Carrier() for _ in range(4)]
        self.slot_error = False
        self.diversity.reset()

    def symbol(self, sample_i, sample_q, slot, frame, config):
        # Rotation check
        if slot != self.expected_slot:
            self.slot_error = True
            return
        self.expected_slot = (slot + 1) & 3

        width = self.width
        carrier = self.carriers[slot]

        # L0 and L1
        cosine, sine = table_cos_sin(self.table, carrier.phase)
        y_i, y_q = derotate(sample_i, sample_q, cosine, sine)

        # L2
        z_r, z_i = strip(y_i, y_q)
        error = z_i - carrier.offset if z_i >= 0 else z_i + carrier.offset
        if not -(1 << (width + 1)) <= error < (1 << (width + 1)):
            raise AssertionError("error register overflow")

        # L3
        loop = config.loop(self.number)
        kp_shift = loop & 0x1F
        ki_shift = (loop >> 8) & 0x1F
        error24 = error << (22 - width)
        ki = 0 if ki_shift >= 24 else error24 >> ki_shift
        kp = 0 if kp_shift >= 24 else error24 >> kp_shift
        carrier.frequency = (carrier.frequency + ki) & MASK24
        carrier.phase = (carrier.phase + carrier.frequency + kp) & MASK24

        # Estimator
        carrier.amplitude += ((z_r << 8) - carrier.amplitude) >> 6
        carrier.offset = ((carrier.amplitude >> 8) * config.offset_gain) >> 8
        carrier.noise += ((abs(error) << 4) - carrier.noise) >> 6
        level = carrier.noise >> 4
        if level < config.lock_on:
            carrier.lock = 1
        elif level > config.lock_off:
            carrier.lock = 0

        # Demapper
        base0 = sat((y_i * config.base_gain) >> (width + 1), 15)
        base1 = sat((y_q * config.base_gain) >> (width + 1), 15)
        overlay = sat((z_i * config.overlay_gain) >> (width + 1), 15)

        self.diversity.accept(slot, frame, base0, base1, overlay, config.early)

    def lock_summary(self):
        return int(all(carrier.lock for carrier in self.carriers))


class Tdmd:
    """Both datapaths, the APB register file and the clk_dmd configuration copies."""

    def __init__(self, width=14):
        if not 10 <= width <= 14:
            raise ValueError("DEROT_WIDTH must be 10 to 14")
        self.width = width
        self.table = quarter_wave_table(width)
        self.registers = Config()
        self.copies = Config()
        self.datapaths = [Datapath(k, width, self.table) for k in range(2)]
        self.segments = [[], []]

    # Symbols and lanes

    def symbol(self, port, sample_i, sample_q, slot, frame):
        self.datapaths[port].symbol(sample_i, sample_q, slot, frame, self.copies)

    def pending(self):
        return sum(datapath.diversity.pending() for datapath in self.datapaths)

    def lane(self, port):
        """Segments of lane words of one port, the current segment last."""
        return self.segments[port] + [self.datapaths[port].diversity.words]

    # Resets

    def reset_datapaths(self):
        """rst_dmd_n: lose everything in flight, then reload every copy."""
        for port, datapath in enumerate(self.datapaths):
            words = datapath.diversity.words
            # The lane stops at a waiting late word, and the reset loses it and
            # every word behind it.
            for position, word in enumerate(words):
                if not word.complete:
                    del words[position:]
                    break
            self.segments[port].append(words)
            datapath.diversity.words = []
            datapath.reset()
        self.copies = self.registers.copy()

    def reset_registers(self):
        """presetn: the APB registers only. The clk_dmd copies keep their values."""
        self.registers = Config()

    # APB

    def write(self, address, data):
        """APB write. Returns pslverr."""
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address in WRITE_MASKS:
            value = data & WRITE_MASKS[address]
            self.registers.values[address] = value
            if address == ADDR_EARLY:
                old = self.copies.early
                for datapath in self.datapaths:
                    datapath.diversity.change_early(old, value)
            self.copies.values[address] = value
            return False
        if address == ADDR_STICKY:
            self.clear_sticky(data & STICKY_MASK)
            return False
        return True

    def read(self, address):
        """APB read. Returns (prdata, pslverr)."""
        address &= 0xFFC
        if address == ADDR_ID:
            return 0x74640100 | self.width, False
        if address in WRITE_MASKS:
            return self.registers.values[address], False
        if address == ADDR_STATUS:
            return self.status(), False
        if address == ADDR_STICKY:
            return self.sticky(), False
        if ADDR_CARRIER <= address < ADDR_CARRIER + 0x80:
            return self.carrier_register(address - ADDR_CARRIER), False
        return 0, True

    def status(self):
        value = self.datapaths[0].lock_summary() << 4
        value |= self.datapaths[1].lock_summary() << 6
        for number in range(4):
            if self.ensemble(number).aligned:
                value |= 1 << (8 + number)
        return value

    def sticky(self):
        value = 0
        for number in range(4):
            ensemble = self.ensemble(number)
            value |= ensemble.align_drop << number
            value |= ensemble.no_record << (4 + number)
        for number, datapath in enumerate(self.datapaths):
            value |= datapath.slot_error << (8 + number)
        return value

    def clear_sticky(self, bits):
        for number in range(4):
            ensemble = self.ensemble(number)
            if bits >> number & 1:
                ensemble.align_drop = False
            if bits >> (4 + number) & 1:
                ensemble.no_record = False
        for number, datapath in enumerate(self.datapaths):
            if bits >> (8 + number) & 1:
                datapath.slot_error = False

    def carrier_register(self, offset):
        number = offset >> 4
        carrier = self.datapaths[number >> 2].carriers[number & 3]
        field = offset & 0xC
        if field == 0x0:
            return carrier.phase
        if field == 0x4:
            return carrier.frequency
        if field == 0x8:
            return carrier.amplitude
        return carrier.noise | carrier.lock << 31

    def ensemble(self, number):
        return self.datapaths[number >> 1].diversity.ensembles[number & 1]


# Case folders

def parse_symbol(line):
    fields = line.split()
    sample_i = int(fields[0], 16)
    sample_q = int(fields[1], 16)
    sample_i -= (sample_i & 0x200) << 1
    sample_q -= (sample_q & 0x200) << 1
    return sample_i, sample_q, int(fields[2], 16), int(fields[3], 16)


def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle
                if line.strip() and not line.lstrip().startswith("#")]


class Runner:
    """Executes script commands on a model, as the testbench does on the block."""

    def __init__(self, width, symbols):
        self.model = Tdmd(width)
        self.symbols = symbols
        self.position = [0, 0]
        self.reads = []

    def feed(self, counts):
        for port in range(2):
            start = self.position[port]
            stop = start + counts[port]
            if stop > len(self.symbols[port]):
                raise ValueError("script sends past the end of sym%d.txt" % port)
            for sample_i, sample_q, slot, frame in self.symbols[port][start:stop]:
                self.model.symbol(port, sample_i, sample_q, slot, frame)
            self.position[port] = stop

    def execute(self, fields):
        command = fields[0]
        if command == "send":
            self.feed((int(fields[1]), int(fields[2])))
        elif command == "reset_dmd":
            self.feed((int(fields[1]), int(fields[2])))
            self.model.reset_datapaths()
        elif command == "reset_apb":
            self.feed((int(fields[1]), int(fields[2])))
            self.model.reset_registers()
        elif command == "config":
            if self.model.write(int(fields[1], 16), int(fields[2], 16)):
                raise ValueError("config to an address that answers pslverr")
        elif command == "read":
            value, error = self.model.read(int(fields[1], 16))
            if error:
                raise ValueError("read of an address that answers pslverr")
            self.reads.append(value)
        elif command == "drain":
            if self.model.pending():
                raise ValueError("drain with a late symbol waiting for its partner")
        elif command == "idle":
            pass
        else:
            raise ValueError("unknown command %r" % command)


def expect_lines(segments):
    lines = []
    for number, words in enumerate(segments):
        if number:
            lines.append("segment")
        lines.extend(word.line() for word in words)
    return lines


def check_case(folder):
    """Replay a case folder and compare it with its expected words and reads."""
    params = read_lines(os.path.join(folder, "params.txt"))
    width = int(params[0].split()[1])
    symbols = [[parse_symbol(line) for line in read_lines(os.path.join(folder, "sym%d.txt" % port))]
               for port in range(2)]
    runner = Runner(width, symbols)
    problems = []
    for line in read_lines(os.path.join(folder, "script.txt")):
        fields = line.split()
        runner.execute(fields)
        if fields[0] == "read":
            value = runner.reads[-1]
            data, mask = int(fields[2], 16), int(fields[3], 16)
            if value & mask != data:
                problems.append("%s: model reads %08x" % (line, value))
    if runner.model.pending():
        problems.append("script ends with a late symbol waiting")
    for port in range(2):
        expected = read_lines(os.path.join(folder, "expect%d.txt" % port))
        actual = expect_lines(runner.model.lane(port))
        if expected != actual:
            for index, (want, got) in enumerate(zip(expected, actual)):
                if want != got:
                    problems.append("expect%d.txt word %d: file %s, model %s" % (port, index, want, got))
                    break
            else:
                problems.append("expect%d.txt has %d lines, model %d" % (port, len(expected), len(actual)))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Replay tdmd case folders through the model.")
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()
    failed = 0
    for folder in arguments.folders:
        problems = check_case(folder)
        print("%-40s %s" % (folder, "ok" if not problems else "FAILED"))
        for problem in problems:
            print("    " + problem)
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
