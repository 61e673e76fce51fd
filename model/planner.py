"""Bit-accurate reference model of lmc_planner.

The model is event based. A segment write runs the backward pass to completion at once, and a
setpoint tick runs one forward step. The RTL gives the same results as long as a pass is not
still running when the forward step reads its junction (the testbench keeps them apart, except
in the case where the two meet on purpose in one cycle).

An exact stop is a junction whose planned v2 is 0, which VLIM2 = 0 gives, because the planner
reads only the segment word. The planner never sees the point flags. The assertions in the forward step hold the value ranges that the RTL datapath widths
rely on.
"""

RING = 1024
MASK = RING - 1

SPEED_FRAC = 24          # internal speed v is Q10.24
DIST_FRAC = 8            # internal distance s is Q24.8
SPEED_TO_MOVE = SPEED_FRAC - DIST_FRAC
SPEED_TO_TRAJ = SPEED_FRAC - 6
SPEED_MAX = (1 << 34) - 1
V2_MAX = (1 << 20) - 1
PASSING_LENGTH = 1 << 10  # from this length up a segment limits no 20-bit v2
RAMP_MAX = (1 << 33) - 1
DISTANCE_MAX = (1 << 32) - 1
TICK_FRAC = 4            # ramp and braking times carry four fraction bits
CREEP_SPEED = 1 << 22    # a quarter PU per tick into a stop junction
TWO_THIRDS = 0xAA        # 2/3 with eight fraction bits, rounded down


def isqrt(value):
    """Floor square root, as the restoring square root in the RTL."""
    root = 0
    bit = 1 << ((value.bit_length() + 1) // 2 * 2)
    while bit > value:
        bit >>= 2
    rest = value
    while bit:
        if rest >= root + bit:
            rest -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


def split_segment(word):
    length = word & 0xFFFFFF
    dv2 = (word >> 24) & 0xFFFFF
    vlim2 = (word >> 44) & 0xFFFFF
    return length, dv2, vlim2


def passing_limit(length):
    """Largest v2 that passes at most one junction per tick in a segment of this length."""
    return length * length if length < PASSING_LENGTH else V2_MAX


def ring_distance(newer, older):
    return (newer - older) & MASK


class Planner:
    def __init__(self):
        self.segment = [0] * RING
        self.speed = [0] * RING
        self.points_seen = 0
        self.newest_written = None
        self.plan_newest = None
        self.settled = None
        self.started = False
        self.parked = True
        self.k = 0
        self.s = 0
        self.v = 0
        self.a = 0
        self.motion_en = 0
        self.feed = 0
        self.accel = 0
        self.jerk = 0
        self.pass_log = []
        self.clamps = 0
        self.clamp_log = []
        self.landings = []

    # CONFIGURATION
    def configure(self, name, value):
        setattr(self, name, value)

    # SEGMENT WRITES AND BACKWARD PASS
    def point_written(self, address, segment_word):
        self.segment[address] = segment_word
        if self.points_seen < 3:
            self.points_seen += 1
            return
        self.newest_written = address
        if not self.started:
            self.started = True
            self.parked = True
            self.k = address
        self.run_passes()

    def run_passes(self):
        if self.newest_written is None or self.newest_written == self.plan_newest:
            return
        newest = self.newest_written
        settled = self.plan_newest
        self.plan_newest = newest
        self.speed[newest] = 0
        writes = 1
        processed = 0
        early = False
        settled_distance = RING if settled is None else ring_distance(newest, settled)
        boundary_distance = ring_distance(newest, self.k)
        previous = 0
        length_next, dv2_next, _ = split_segment(self.segment[newest])
        junction = (newest - 1) & MASK
        distance = 1
        while distance <= boundary_distance:
            length, dv2, vlim2 = split_segment(self.segment[junction])
            value = min(vlim2, previous + dv2_next, passing_limit(length_next))
            processed += 1
            if distance >= settled_distance and value == self.speed[junction]:
                early = True
                break
            self.speed[junction] = value
            writes += 1
            previous = value
            length_next = length
            dv2_next = dv2
            junction = (junction - 1) & MASK
            distance += 1
        self.pass_log.append((newest, processed, writes, early))

    # FORWARD PASS
    def planned(self, segment):
        if self.plan_newest is None:
            return False
        return ring_distance(self.plan_newest, segment) != MASK

    def trajectory(self):
        """Values presented with traj_valid at the next tick."""
        if not self.started:
            return dict(hold=1, segment=0, s=0, length=0, speed=0)
        if self.parked:
            return dict(hold=0, segment=self.k, s=0, length=0, speed=0)
        length = split_segment(self.segment[self.k])[0]
        return dict(hold=0, segment=self.k, s=self.s >> DIST_FRAC, length=length,
                    speed=self.v_out >> SPEED_TO_TRAJ)

    def tick(self):
        """Forward step after a setpoint tick. Returns the number of retired points."""
        self.run_passes()
        if not self.started:
            return 0
        if self.parked:
            if not self.planned(self.k):
                return 0
            self.parked = False
            self.s = 0
            self.v = 0
            self.a = 0
            self.v_out = 0
        return self.step()

    def step(self):
        k = self.k
        length = max(split_segment(self.segment[k])[0], 1)
        v2_end = self.speed[k]
        has_next = k != self.plan_newest
        next_segment = (k + 1) & MASK
        next_length = split_segment(self.segment[next_segment])[0] if has_next else 0
        v2_next = self.speed[next_segment] if has_next else 0
        accel = self.accel << 8
        jerk = self.jerk
        feed = (self.feed if self.motion_en else 0) << (SPEED_FRAC - 6)
        v = self.v
        a = self.a
        remaining = (length << DIST_FRAC) - self.s

        # JUNCTION LIMIT
        stop = not has_next or v2_end == 0
        junction = 0
        if stop:
            limit = CREEP_SPEED
            ahead = None
        else:
            junction = isqrt(v2_end << 28) << 10
            limit = min(junction, next_length << SPEED_FRAC)
            ahead = v2_next if v2_next < v2_end else True

        # CANDIDATES
        if accel == 0 or jerk == 0:
            choice = 0
        else:
            choice = self.choose(v, a, accel, jerk, feed, remaining, limit, ahead, next_length)

        # FINAL CLAMP
        candidate = min(max(v + choice, 0), SPEED_MAX)
        a_next = choice
        move = candidate >> SPEED_TO_MOVE
        land = False
        clamped = False
        if move >= remaining:
            if stop:
                land = True
                self.landings.append((k, move, remaining))
                move = remaining
                candidate = move << SPEED_TO_MOVE
                a_next = 0
            else:
                if candidate > junction:
                    self.clamp_log.append((k, candidate, junction))
                    candidate = junction
                    clamped = True
                    move = candidate >> SPEED_TO_MOVE
                bound = remaining + (next_length << DIST_FRAC) - 1
                if move > bound:
                    move = bound
                    candidate = move << SPEED_TO_MOVE
                    clamped = True
        if clamped:
            # the profile goes on from the cut speed
            self.clamps += 1
            a_next = 0

        # ADVANCE
        retired = 0
        s = self.s + move
        self.v_out = 0 if land else candidate
        if s >= length << DIST_FRAC:
            s -= length << DIST_FRAC
            self.k = (k + 1) & MASK
            retired = 1
            if land:
                candidate = 0
            if not has_next:
                self.parked = True
        self.s = s
        self.v = candidate
        self.a = a_next
        self.run_passes()
        return retired

    def choose(self, v, a, accel, jerk, feed, remaining, limit, ahead, next_length):
        """Acceleration for the next tick, at most JERK away from the present one."""
        # RAMP OF THE PRESENT ACCELERATION
        size = abs(a)
        ticks = -(-(size << TICK_FRAC) // jerk)
        assert ticks < 1 << 28
        ramp = min((size * ticks) >> (TICK_FRAC + 1), RAMP_MAX)

        # FEED TRACKER
        error = feed - v
        half = error - (a >> 1)
        slack_hold = half - ramp if a >= 0 else half + ramp
        up_raw = a + jerk
        up = min(up_raw, accel)
        if a >= 0:
            rise = up_raw
        elif up_raw <= 0:
            rise = size
        else:
            rise = jerk
        slack_up = slack_hold - rise
        offset = error - a
        exact = abs(error) <= min(jerk, accel) and abs(offset) <= jerk
        if slack_up >= 0:
            kind = "up"
        elif exact and offset > 0:
            kind = "exact"
        elif slack_hold >= 0:
            kind = "hold"
        elif exact:
            kind = "exact"
        else:
            kind = "down"

        # JUNCTION ENVELOPE
        if kind != "down":
            if kind == "up":
                choice = up
                if a >= 0:
                    ticks_next = ticks + (1 << TICK_FRAC)
                elif up_raw <= 0:
                    ticks_next = ticks - (1 << TICK_FRAC)
                else:
                    ticks_next = (1 << TICK_FRAC) - ticks
                ramp_next = min(max(ramp + up_raw, 0), RAMP_MAX)
            elif kind == "hold":
                choice = a
                ticks_next = ticks
                ramp_next = ramp
            else:
                choice = error
                ticks_next = 0
                ramp_next = 0
            if not self.reachable(v, choice, ticks_next, ramp_next, accel, jerk, remaining,
                                  limit, ahead, next_length):
                kind = "down"
            elif kind == "hold" and a < 0 and feed - slack_hold - 2 * jerk < 0:
                choice = up
        if kind != "down":
            return choice

        # BRAKE, unless the final speed could ramp below zero
        # The final speed of a ramp is estimated from a ramp time rounded up, which puts it at most
        # JERK / 8 + 1 above the true one, so two JERK of margin keep the true one above zero.
        choice = max(a - jerk, -accel)
        if choice >= 0:
            return choice
        if a >= 0:
            fall = jerk
        else:
            fall = jerk - a
        final_hold = feed - slack_hold - 2 * jerk
        if final_hold - fall < 0:
            choice = up if a < 0 and final_hold < 0 else a
        return choice

    def reachable(self, v, choice, ticks, ramp, accel, jerk, remaining, limit, ahead,
                  next_length):
        """Whether the junction limit can still be met after this tick's acceleration.

        ahead is None before a stop junction, True when the next junction is at least as fast,
        and else the next junction's planned v2.
        """
        speed = min(max(v + choice, 0), SPEED_MAX)
        peak = speed + ramp
        third = (ramp * TWO_THIRDS) >> 8
        offset = min((ticks * (speed + third)) >> (TICK_FRAC + SPEED_TO_MOVE), DISTANCE_MAX)
        rest = remaining - (speed >> SPEED_TO_MOVE)
        excess = peak - limit
        if excess <= 0:
            if choice <= 0:
                return True
            # the ramp may end in the next segment when its peak is within the next junction's speed
            if ahead is True or (ahead is not None and peak <= isqrt(ahead << 28) << 10):
                return offset <= rest + (next_length << DIST_FRAC)
            return offset <= rest
        if rest <= 0:
            return False
        if choice < 0 and excess < 2 * ramp:
            return True
        spare = rest - offset if choice >= 0 else rest + offset
        if spare < 0 or peak > SPEED_MAX:
            return False
        spare = min(spare, DISTANCE_MAX)
        time = (spare << (TICK_FRAC + SPEED_TO_MOVE)) // (peak + limit)
        assert time < 1 << 30
        rate = jerk * time
        if rate <= accel << TICK_FRAC:
            reach = (rate * time) >> (2 * TICK_FRAC)
        else:
            ramp_time = (accel << TICK_FRAC) // jerk
            reach = (accel * (2 * time - ramp_time)) >> TICK_FRAC
        return excess <= reach
