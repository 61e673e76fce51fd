import re
from pathlib import Path

import capture_pwm
import host
import interpolator
import planner
import servo

AXES = servo.AXES
RING_DEPTH = planner.RING
RING_MASK = planner.MASK

# CONFIGURATION ADDRESSES
CONTROL = 0x00
FAULT_MASK = 0x01
SETPOINT_DEADLINE = 0x02
ADC_LEAD = 0x03
FEED = 0x04
ACCEL = 0x05
JERK = 0x06
AXIS_BASE = 0x10

MOTION_EN = 0x1
SERVO_EN = 0x2
FAULT_CLEAR = 0x4

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "lmc_pkg.sv"


def package_lanes(path=PACKAGE):
    """LANES as lmc_pkg sets it."""
    found = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", path.read_text())
    if not found:
        raise ValueError(f"no LANES in {path}")
    return int(found[1])


def axis_address(axis, word):
    return AXIS_BASE + 8 * axis + word


# PACKETS
def point_packet(sequence, point, segment):
    body = (point | (segment << 256)).to_bytes(40, "little")
    return bytes([host.POINT_HEADER, sequence & 0xFF]) + body


def config_packet(address, data):
    return bytes([host.CONFIG_HEADER, address]) + (data & 0xFFFFFFFF).to_bytes(4, "little")


def pack_point(coordinates, weight, knot=0, flags=0):
    word = 0
    for axis, value in enumerate(coordinates):
        word |= (value & 0xFFFFFFFF) << (32 * axis)
    return word | (weight << 192) | (knot << 224) | (flags << 240)


def pack_segment(length, dv2, vlim2):
    return length | (dv2 << 24) | (vlim2 << 44)


# PIN VIEW OF A COMPARE
def high_time(compare, start_phase):
    """Cycles a pwm pin is high in the half carrier that starts at this carrier count."""
    if start_phase == capture_pwm.CARRIER_HALF:
        return max(compare - 1, 0)
    return compare


class Chip:
    """Lydney-MC as seen at its ports, event by event.

    The caller orders the events as the carrier orders them: setpoint ticks, encoder frames and
    ADC conversions, with host packets in between. Timing inside a carrier (deadlines, ADC lead)
    only decides whether results arrive in time and is not modelled here.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.decoder = host.PacketDecoder()
        self.config = host.Config()
        self.planner = planner.Planner()
        self.servo = servo.Servo()
        self.points = [0] * RING_DEPTH
        self.write_pointer = 0
        self.head = 0
        self.count = 0
        self.setpoint_pos = [0] * AXES
        self.setpoint_vel = [0] * AXES
        self.events = set()

    # HOST LINK
    def send(self, data):
        """Feed bytes to the decoder. Returns how many it took before a point waited for room."""
        for taken, value in enumerate(data):
            self.settle()
            if not self.decoder.ready():
                return taken
            out = host.DecoderOutput()
            self.decoder.push(value, out)
            self.apply(out)
        self.settle()
        return len(data)

    def settle(self):
        if self.decoder.waiting is not None and self.count < RING_DEPTH:
            out = host.DecoderOutput()
            self.decoder.ring_accept(out)
            self.apply(out)

    def apply(self, out):
        for write in out.point_writes:
            self.write_point(write.point, write.segment)
        for address, data in out.config_writes:
            self.write_config(address, data)
        self.events |= out.events
        if out.events:
            self.config.step(events=out.events)
            self.update_enable()

    def write_config(self, address, data):
        self.config.step(write=(address, data))
        registers = self.config.registers
        self.planner.configure("motion_en", registers["motion_en"])
        self.planner.configure("feed", registers["feed"])
        self.planner.configure("accel", registers["accel"])
        self.planner.configure("jerk", registers["jerk"])
        for axis in range(AXES):
            self.servo.set_config(axis, self.config.axis[axis])
        self.update_enable()

    def update_enable(self):
        self.servo.set_enable(self.config.registers["servo_en"], not self.config.fault_n())

    # RING
    def write_point(self, point, segment):
        address = self.write_pointer
        self.points[address] = point
        self.write_pointer = (address + 1) & RING_MASK
        self.count += 1
        self.planner.point_written(address, segment)

    def retire(self):
        if self.count:
            self.head = (self.head + 1) & RING_MASK
            self.count -= 1

    # SETPOINT TICK
    def setpoint_tick(self):
        """Setpoint delivered after this tick, then the planner's forward step."""
        trajectory = self.planner.trajectory()
        if not trajectory["hold"]:
            segment = trajectory["segment"]
            points = [self.points[(segment - 3 + index) & RING_MASK] for index in range(4)]
            self.setpoint_pos, self.setpoint_vel = interpolator.evaluate(
                points, trajectory["s"], trajectory["length"], trajectory["speed"])
        self.servo.setpoint(self.setpoint_pos, self.setpoint_vel)
        for _ in range(self.planner.tick()):
            self.retire()
        self.settle()
        return list(self.setpoint_pos), list(self.setpoint_vel)

    # SERIAL PORTS
    def encoder_frame(self, positions):
        self.servo.encoder(positions)

    def conversion(self, currents):
        """Compares that load at the next peak, per pwm channel (axis * 3 + phase)."""
        result = self.servo.current(currents)
        if result is None:
            return [0] * (3 * AXES)
        return [value for triple in result for value in triple]
