#!/usr/bin/env python3
import argparse
import random
import sys

LATENCY_LIMIT = 20
STAGES = 13                 # ingress slot (S1) to header stage 2 (S13)


class Design:
    # release: None, "adjacent" (a strip returns the credit of the mark right ahead of it)
    # or "blind" (every strip returns a credit while any is in use). The strip is decided
    # as it enters stage decide, and the ingress sees it delay cycles after that edge.
    def __init__(self, name, credits, depth, release=None, decide=11, delay=1):
        self.name = name
        self.credits = credits
        self.depth = depth
        self.release = release
        self.decide = decide
        self.delay = delay


DESIGNS = {
    "1": Design("attempt 1", 3, 6),
    "2": Design("attempt 2", 4, 7, "adjacent"),
    "2-late": Design("attempt 2, strip decided at S12", 4, 7, "adjacent", decide=12),
    "2-slow": Design("attempt 2, one more register to the ingress", 4, 7, "adjacent", delay=2),
    "2-three": Design("attempt 2 with three credits", 3, 6, "adjacent"),
    "bad": Design("release on every strip", 4, 7, "blind"),
}


# FRAMES
# A frame is (downstream, length, shift). The shift is the byte count that the header
# builder decides, 0 for a frame that goes to the host.
def segments(frame, frame_id):
    down, length, shift = frame
    count = (length + 63) // 64
    tail = length - 64 * (count - 1)
    mark_class = tail > 48 if down else (count > 1 and tail > 8)
    out = []
    for k in range(count):
        last = k == count - 1
        out.append({
            "frame": frame_id, "sop": k == 0, "eop": last,
            "empty": (64 - tail) % 64 if last else 0,
            "shift": shift, "down": down, "mark": last and mark_class,
        })
    return out


def parse_frame(text):
    # u72s: upstream 72 bytes stripped by 8; d64g12: downstream 64 bytes grown by 12; h: host
    kind, rest = text[0], text[1:]
    digits = ""
    while rest and rest[0].isdigit():
        digits, rest = digits + rest[0], rest[1:]
    length = int(digits)
    if rest.startswith("h"):
        shift = 0
    elif rest.startswith("s"):
        shift = -int(rest[1:] or 8)
    elif rest.startswith("g"):
        shift = int(rest[1:] or 8)
    else:
        sys.exit(f"frame {text}: outcome must be s (strip), g (grow) or h (host)")
    return (kind == "d", length, shift)


def mixed_frames(seed):
    # The workload's mix: 64 to 1518 bytes, half each way, 85% known sessions and contexts.
    rng = random.Random(seed)
    contexts = {100: (True, False, 1, 9216)}
    for i in range(1, 25):
        contexts[i] = (i % 8 != 7, rng.random() < 0.5, min(rng.randint(0, 3), 2), 1500 if i % 5 == 4 else 9216)
    sessions = [(100, 0)] + [(rng.randint(1, 24), rng.randint(0, 2)) for _ in range(64)]
    while True:
        length = rng.randint(64, 1518)
        if rng.random() < 0.5:
            if rng.random() < 0.85:
                index, needed = rng.choice(sessions)
                forward, keep, _, _ = contexts[index]
                tags = max(rng.randint(0, 2), needed)
                shift = (-8 if keep else -8 - 4 * tags) if forward else 0
            else:
                shift = 0
            yield (False, length, shift)
        else:
            tags = rng.randint(0, 2)
            index = rng.choice(list(contexts)) if rng.random() < 0.85 else None
            if index is None:
                shift = 0
            else:
                forward, _, ctx_tags, mtu = contexts[index]
                l3 = length - 14 - 4 * tags
                shift = 8 + 4 * ctx_tags - 4 * tags if forward and l3 <= mtu else 0
            yield (True, length, shift)


def random_frames(seed):
    # Frames that stress the accounting: growth, strips, misses and upstream marks.
    rng = random.Random(seed)
    menu = ["d64g12", "d64g16", "d64h", "u72s8", "u72h", "u100s8", "u100h", "u64s8", "d120g16", "u72s24"]
    while True:
        yield parse_frame(rng.choice(menu))


def cycle_frames(texts):
    frames = [parse_frame(t) for t in texts]
    while True:
        yield from frames


# CYCLE MODEL
def run(design, frames, cycles, warm=200, ready=None):
    credits = design.credits
    pipe = [None] * STAGES         # slots S1 to S13, None for a hole
    source = []                    # segments of the frame being offered
    frame_id = 0
    accept_edge = {}

    # ingress
    in_ready_q = False
    slot_hole_q = False
    skid = None
    skid_hole_q = False
    credits_used = 0
    credit_free_q = False
    credit_spare_q = False
    spill_pass_ing = 0
    queue_extra_q = 0
    release_line = [0] * design.delay

    # crossbar
    spill_pend = False
    sop_pend = False
    mark_pend = False
    s1 = None
    s2 = None
    spill_pass_q = 0

    # egress
    queue = []
    port = None
    advance_q = False

    worst_extra = 0
    worst_latency = 0
    last_low = -10 ** 9
    in_count = out_count = 0
    violations = []

    for edge in range(cycles):
        out_ready = True if ready is None else ready(edge)
        if not out_ready:
            last_low = edge
        advance = advance_q
        if not source:
            source = segments(next(frames), frame_id)
            frame_id += 1
        offer = source[0]

        # INGRESS
        accept = in_ready_q
        arrival_mark = offer["mark"]
        release_now = release_line[-1]
        if design.release == "blind":
            release_now = min(release_now, credits_used - spill_pass_ing)
        credit_free = credit_free_q or (release_now > 0 and credit_spare_q)
        credit_take = accept and arrival_mark and credit_free
        arrival_hole = arrival_mark and not credit_free
        arrival = dict(offer, flag=arrival_mark and credit_free) if accept else None

        hole_due = slot_hole_q
        fill = not hole_due and (skid is not None or accept)
        if advance:
            if fill:
                entry = skid if skid is not None else arrival
                slot_hole_next = skid_hole_q if skid is not None else arrival_hole
            else:
                entry = None
                slot_hole_next = False
            skid_next = None
        else:
            entry = pipe[0]
            skid_next = skid if skid is not None else arrival
            slot_hole_next = slot_hole_q
        skid_hole_next = arrival_hole if (accept and not advance) else skid_hole_q

        # STRIP RELEASE
        # A strip entering stage decide returns a credit when the slot right ahead of it,
        # entering the next stage, is a credited mark.
        next_release = 0
        if design.release and advance:
            candidate = pipe[design.decide - 2]
            ahead = pipe[design.decide - 1]
            strip = candidate is not None and candidate["sop"] and not candidate["eop"] and candidate["shift"] < 0
            if strip and (design.release == "blind" or (ahead is not None and ahead["flag"])):
                next_release = 1

        credits_kept = credits_used - spill_pass_ing - release_now
        credits_sum = credits_kept + queue_extra_q
        limit = credits - 1 if credit_take else credits

        # CROSSBAR
        if advance:
            h = pipe[STAGES - 1]
            valid = h is not None
            if valid:
                start = h["shift"] if h["sop"] else h["shift"] % 64
                spills = h["eop"] and start > h["empty"]
                emit = not h["sop"] or h["eop"] or h["shift"] >= 0
                first_out = h["frame"] if emit and (h["sop"] or sop_pend) else None
            else:
                spills = emit = False
                first_out = None
            # The mark just ahead of a strip was released there, so it is not reported here.
            strip_here = valid and h["sop"] and not emit
            suppress = design.release == "adjacent" and strip_here
            s1_next = {"emit": emit, "spill": spill_pend, "first": first_out, "mark": mark_pend and not suppress}
            s2_next = None
            if s1 is not None:
                older = s1["spill"] or s1["emit"]
                newer = s1["spill"] and s1["emit"]
                older_first = None if s1["spill"] else s1["first"]
                newer_first = s1["first"] if s1["spill"] else None
                s2_next = {"older": older, "newer": newer, "older_first": older_first,
                           "newer_first": newer_first, "mark": s1["mark"]}
            spill_pend_next = valid and spills
            mark_pend_next = valid and h["eop"] and h["flag"]
            if valid:
                sop_pend_next = not emit and (h["sop"] or sop_pend)
            else:
                sop_pend_next = sop_pend
        spill_pass_next = 1 if (advance and s2 is not None and s2["mark"]) else 0

        # EGRESS
        # Queue entries and the port register hold the frame whose first output segment they
        # are, or -1 for any other segment.
        pushes = []
        if advance and s2 is not None:
            if s2["older"]:
                pushes.append(-1 if s2["older_first"] is None else s2["older_first"])
            if s2["newer"]:
                pushes.append(-1 if s2["newer_first"] is None else s2["newer_first"])
        left = None
        if port is not None and out_ready:
            left = port
            out_count += edge >= warm
        port_load = port is None or out_ready
        waiting = queue + pushes
        if port_load:
            port_next = waiting.pop(0) if waiting else None
        else:
            port_next = port
        queue_next = waiting
        count = len(queue)
        room_needed = count + len(pushes) + 2
        advance_next = room_needed <= design.depth
        if len(queue_next) > design.depth:
            violations.append(f"edge {edge}: queue holds {len(queue_next)}, over its {design.depth} entries")

        if left is not None and left >= 0:
            fid = left
            latency = edge - accept_edge[fid]
            if last_low < accept_edge[fid] - LATENCY_LIMIT:
                worst_latency = max(worst_latency, latency)
                if latency > LATENCY_LIMIT:
                    violations.append(f"edge {edge}: frame {fid} left {latency} cycles after acceptance")

        # Extra entries are bounded by the credits once out_ready has been high for a latency's length.
        if edge - last_low > LATENCY_LIMIT:
            worst_extra = max(worst_extra, len(queue_next))
            if len(queue_next) > credits:
                violations.append(f"edge {edge}: {len(queue_next)} extra entries, over {credits} credits")

        # COMMIT
        if accept:
            if offer["sop"]:
                accept_edge[offer["frame"]] = edge
            source.pop(0)
            in_count += edge >= warm
        if advance:
            pipe = [entry] + pipe[:-1]
            spill_pend, mark_pend, sop_pend = spill_pend_next, mark_pend_next, sop_pend_next
            s1, s2 = s1_next, s2_next
        else:
            pipe[0] = entry
        skid = skid_next
        skid_hole_q = skid_hole_next
        slot_hole_q = slot_hole_next
        in_ready_q = skid_next is None and not slot_hole_next
        spill_pass_ing = spill_pass_q
        spill_pass_q = spill_pass_next
        queue_extra_q = count
        credits_used = credits_kept + (1 if credit_take else 0)
        credit_free_q = credits_sum < limit
        credit_spare_q = credits_sum == limit
        release_line = [next_release] + release_line[:-1]
        if credits_used < 0:
            violations.append(f"edge {edge}: credits in use fell below zero")
            credits_used = 0
        queue = queue_next
        port = port_next
        advance_q = advance_next

    measured = cycles - warm
    rate = 100.0 * max(in_count, out_count) / measured
    return rate, worst_extra, worst_latency, violations


# PATTERNS
def low_bursts(seed):
    rng = random.Random(seed)
    plan = {}
    edge = 300
    while edge < 200000:
        length = rng.randint(1, 12)
        for e in range(edge, edge + length):
            plan[e] = True
        edge += length + rng.randint(5, 120)
    return lambda e: e not in plan


PATTERNS = [
    ("alternating 72/64", lambda: cycle_frames(["u72s8", "d64g12"]), None),
    ("mixed workload", lambda: mixed_frames(1), None),
    ("back-to-back 64 downstream", lambda: cycle_frames(["d64g12"]), None),
    ("alternating, upstream misses", lambda: cycle_frames(["u72h", "d64g12"]), None),
    ("misses and strips alternating", lambda: cycle_frames(["u72s8", "d64g12", "u72h", "d64g12"]), None),
    ("strips ahead of marks", lambda: cycle_frames(["u72s8", "u72s8", "d64g12", "d64g12", "d64g12"]), None),
    ("upstream marks behind strips", lambda: cycle_frames(["u100s8", "u72s8", "u100h", "d64g16"]), None),
    ("random stress, seed 1", lambda: random_frames(1), None),
    ("random stress, seed 2", lambda: random_frames(2), None),
    ("alternating, out_ready bursts", lambda: cycle_frames(["u72s8", "d64g12"]), lambda: low_bursts(3)),
    ("random stress, out_ready bursts", lambda: random_frames(4), lambda: low_bursts(5)),
    ("mixed workload, out_ready bursts", lambda: mixed_frames(6), lambda: low_bursts(7)),
]


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the spill credits and the output queue.")
    parser.add_argument("--design", choices=sorted(DESIGNS), action="append")
    parser.add_argument("--frames", help="comma-separated frame pattern, repeated, e.g. u72s8,d64g12")
    parser.add_argument("--cycles", type=int, default=20000)
    args = parser.parse_args()
    designs = args.design or ["1", "2"]

    failed = False
    for key in designs:
        design = DESIGNS[key]
        print(f"{design.name}: {design.credits} credits, {design.depth}-entry queue")
        if args.frames:
            texts = args.frames.split(",")
            patterns = [(args.frames, lambda: cycle_frames(texts), None)]
        else:
            patterns = PATTERNS
        for name, make, ready_make in patterns:
            ready = ready_make() if ready_make else None
            rate, extra, latency, violations = run(design, make(), args.cycles, ready=ready)
            verdict = "ok" if not violations else f"BOUND EXCEEDED ({len(violations)}): {violations[0]}"
            print(f"  {name:34s} {rate:7.2f} per 100 cycles, extra entries {extra}, "
                  f"first-segment latency {latency}  {verdict}")
            failed |= bool(violations)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
