#!/usr/bin/env python3
# Planted model bugs

import argparse
import os
import struct
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
import zlib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]


def refcs(body):
    body = bytes(body)
    return body + struct.pack("<I", zlib.crc32(body) & 0xFFFFFFFF)


def wrap(module, name, make):
    setattr(module, name, make(getattr(module, name)))


# Wrong answer that equals nothing. Two truth values are planted in turn,
# because a test of "never fires" passes on any false answer.
class Garbage:
    def __init__(self, truth):
        self.truth = truth

    def __bool__(self):
        return self.truth

    def __eq__(self, other):
        return False

    __hash__ = object.__hash__

    def __iter__(self):
        return iter(())

    def __getitem__(self, key):
        return self

    def __lt__(self, other):
        return False

    __gt__ = __le__ = __ge__ = __lt__


def plant_garbage(module, truth):
    for name in dir(module):
        item = getattr(module, name)
        if name.startswith("_") or not callable(item):
            continue
        if getattr(item, "__module__", None) != module.__name__:
            continue
        setattr(module, name, lambda *a, **k: Garbage(truth))


def wrap_both(name, make):
    from l0tp import model, rules
    wrap(rules, name, make)
    setattr(model, name, getattr(rules, name))


def plant(name):
    from l0tp import credit, files, formats, generator, model, registers, rules, spy, stops

    # replace a whole module
    if name.startswith("garbage_"):
        module, truth = name.split("_")[1:]
        modules = {"rules": rules, "formats": formats, "generator": generator, "stops": stops}
        plant_garbage(modules[module], truth == "true")
        return

    # late and future edges
    if name == "classify_guard":
        wrap(rules, "classify", lambda f: lambda t, n, h, guard=4, future=512:
             f(t, n, h, guard + 1, future))
    elif name == "classify_future":
        wrap(rules, "classify", lambda f: lambda t, n, h, guard=4, future=512:
             f(t, n, h, guard, future - 1))
    elif name == "classify_horizon":
        wrap(rules, "classify", lambda f: lambda t, n, h, guard=4, future=512:
             f(t, n, h - 1, guard, future))
    elif name == "classify_unsigned":
        wrap(rules, "classify", lambda f: lambda t, n, h, guard=4, future=512:
             "A" if n - t > 2 ** 31 else f(t, n, h, guard, future))

    # slot insert
    elif name == "insert_equal_front":
        def make(f):
            def insert(entries, fine, ident):
                if len(entries) == 1 and entries[0][0] == fine:
                    return [(fine, ident), tuple(entries[0])], False
                return f(entries, fine, ident)
            return insert
        wrap(rules, "slot_insert", make)
    elif name == "insert_overwrite":
        def make(f):
            def insert(entries, fine, ident):
                if len(entries) == 2:
                    return [tuple(entries[0]), (fine, ident)], False
                return f(entries, fine, ident)
            return insert
        wrap(rules, "slot_insert", make)

    # lane search
    elif name == "lane_tie_positive":
        def make(f):
            def search(ref_fine, hits, half_window):
                found = f(ref_fine, hits, half_window)
                if found is not None and found[2] < 0:
                    for offset, _, fine, ident in hits:
                        if 256 * offset + fine - ref_fine == -found[2]:
                            return (fine, ident, -found[2])
                return found
            return search
        wrap(rules, "lane_search", make)
    elif name == "lane_window_open":
        def make(f):
            def search(ref_fine, hits, half_window):
                found = f(ref_fine, hits, half_window)
                return None if found is not None and abs(found[2]) == half_window else found
            return search
        wrap(rules, "lane_search", make)
    elif name == "lane_last_entry":
        def make(f):
            def search(ref_fine, hits, half_window):
                return f(ref_fine, list(reversed([(o, 1 - e, fn, i) for o, e, fn, i in hits])),
                         half_window)
            return search
        wrap(rules, "lane_search", make)

    # masks
    elif name == "mask_reserved_required":
        wrap(rules, "mask_fires", lambda f: lambda m, r, ref: f(
            {**m, "presence": [1 if p == 3 else p for p in m["presence"]]}, r, ref))
    elif name == "mask_reference_veto":
        wrap(rules, "mask_fires", lambda f: lambda m, r, ref: f(
            {**m, "presence": [0 if (j == ref and p == 2) else p
                               for j, p in enumerate(m["presence"])]}, r, ref))
    elif name == "mask_no_forbid":
        wrap(rules, "mask_fires", lambda f: lambda m, r, ref: f(
            {**m, "forbid": [0] * 5}, r, ref))
    elif name == "mask_no_enable":
        wrap(rules, "mask_fires", lambda f: lambda m, r, ref: f({**m, "enable": 1}, r, ref))
    elif name == "mask_veto_patterns":
        def make(f):
            def fires(m, r, ref):
                vetoed_bits = any(p == 2 and r[j][0] and (r[j][1] & m["require"][j]) !=
                                  m["require"][j] for j, p in enumerate(m["presence"]))
                return True if vetoed_bits else f(m, r, ref)
            return fires
        wrap(rules, "mask_fires", make)

    # downscaling
    elif name == "downscale_factor":
        real = rules.Downscaler
        rules.Downscaler = lambda factor: real(factor + 1)
    elif name == "downscale_no_reset":
        real = rules.Downscaler

        class Kept(real):
            def reset(self):
                pass
        rules.Downscaler = Kept

    # order, merge and trigger word
    elif name == "order_stream_first":
        wrap(rules, "order_key", lambda f: lambda fine, stream, entry: (stream, fine, entry))
    elif name == "merge_strict":
        wrap(rules, "merge", lambda f: lambda c, w: f(c, w - 1) if w > 0 else f(c, w))
    elif name == "merge_no_or":
        def make(f):
            def merge(candidates, window):
                out = f(candidates, window)
                for trigger in out:
                    for c in candidates:
                        if (c["tick"], c["fine"], c["stream"]) == \
                                (trigger["tick"], trigger["fine"], trigger["reference"]):
                            trigger["fired"] = c["fired"]
                            break
                return out
            return merge
        wrap(rules, "merge", make)
    elif name == "merge_phantom":
        wrap(rules, "merge", lambda f: lambda c, w: f(c, w) or [dict(tick=0, fine=0)])
    elif name == "word_bit4":
        wrap(rules, "trigger_word", lambda f: lambda t, c: f(t, c) | 0x10)
    elif name == "word_highest":
        wrap(rules, "trigger_word", lambda f: lambda t, c:
             (f(t, c) & 0xF0) | (max(t.bit_length() - 1, 0)))
    elif name == "link_74":
        rules.link_cost = lambda n: 6 + 74 / n

    # frames
    elif name == "fcs_no_invert":
        wrap(formats, "fcs", lambda f: lambda data: f(data) ^ 0xFFFFFFFF)
    elif name == "fcs_constant":
        formats.fcs = lambda data: 0x2144DF1C
    elif name == "frame_ip_length":
        def make(f):
            def frame(*args, **kw):
                body = bytearray(f(*args, **kw)[:-4])
                body[17] = (body[17] + 12) & 0xFF
                return refcs(body)
            return frame
        wrap(formats, "detector_frame", make)
    elif name == "frame_fcs_order":
        wrap(formats, "detector_frame", lambda f: lambda *a, **k: (
            lambda x: x[:-4] + x[-4:][::-1])(f(*a, **k)))
    elif name == "parse_accept_all":
        def make(f):
            def parse(frame, *args, **kw):
                try:
                    return f(frame, *args, **kw)
                except ValueError:
                    return {}
            return parse
        wrap(formats, "parse_detector_frame", make)
    elif name == "arp_reply_opcode":
        wrap(formats, "arp_request", lambda f: lambda *a: (
            lambda x: refcs(x[:21] + b"\x02" + x[22:-4]))(f(*a)))
    elif name == "register_count":
        wrap(formats, "register_request", lambda f: lambda *a, **k: (
            lambda x: refcs(x[:45] + bytes([(x[45] + 1) & 0xFF]) + x[46:-4]))(f(*a, **k)))
    elif name == "response_status":
        wrap(formats, "parse_register_response", lambda f: lambda frame: {
            **f(frame), "status": 0})

    # records
    elif name == "record_flags":
        wrap(formats, "trigger_record", lambda f: lambda *a: (
            lambda x: x[:1] + bytes([x[1] ^ 0x20]) + x[2:])(f(*a)))
    elif name == "record_burst":
        wrap(formats, "trigger_record", lambda f: lambda *a: (
            lambda x: x[:18] + x[18:20][::-1] + x[20:])(f(*a)))
    elif name == "record_parse_swap":
        wrap(formats, "parse_record", lambda f: lambda r: (
            lambda d: {**d, "fired": d["triggered"], "triggered": d["fired"]})(f(r)))
    elif name == "scaler_flags":
        wrap(formats, "scaler_record", lambda f: lambda *a, **k: (
            lambda x: x[:1] + bytes([x[1] & 0xFE]) + x[2:])(f(*a, **k)))
    elif name == "farm_last_bit":
        wrap(formats, "farm_header", lambda f: lambda c, last, s, b: f(c, False, s, b))
    elif name == "farm_ttl":
        wrap(formats, "farm_frame", lambda f: lambda *a, **k: (
            lambda x: refcs(x[:22] + b"\x3f" + x[23:24] + struct.pack(
                ">H", (struct.unpack(">H", x[24:26])[0] + 0x0100) % 0xFFFF) + x[26:-4]))(
                f(*a, **k)))
    elif name == "beats_swap":
        wrap(formats, "ttc_beats", lambda f: lambda *a: (
            lambda b: [b[0], b[2], b[1]])(list(f(*a))))

    # sequence gaps, TTC age and the end of a burst, in the rules and as the model holds them
    elif name == "gaps_no_wrap":
        def make(f):
            def gaps(numbers):
                return sum(b != a + 1 for a, b in zip(numbers, numbers[1:]))
            return gaps
        wrap_both("sequence_gaps", make)
    elif name == "lost_frame_no_gap":
        model.Model.drop_header = lambda self, burst, stream, line: 0
    elif name == "age_unsigned":
        wrap_both("ttc_too_old", lambda f: lambda ts, tick, age: (ts - tick) % 2 ** 32 > age)
    elif name == "forced_end_at_s":
        wrap_both("forced_end", lambda f: lambda now, horizon, sob_offset=4: (
            now - horizon, now - sob_offset))
    elif name == "sob_now_unchecked":
        wrap(model.Model, "sob_now", lambda f: lambda self, lines, burst, sob_ps: (
            f(self, None, burst, sob_ps) if lines is None
            else self.line_near(lines, sob_ps)["now"]))
    elif name == "in_flight_unchecked":
        model.Model.forced_between = lambda self, start, stop, band: False
    elif name == "sob_cut_reset_cycles":
        stops.SOB_EVENT_CYCLES = dict(swept=1, entry0=7, entry1=8, control=9, candidates=15)
    elif name == "record_by_burst":
        model.Model.recorded_in = lambda self, trigger: trigger["burst"]
    elif name == "freeze_at_sob":
        model.FREEZE_CYCLES = 0
    elif name == "freeze_late":
        model.FREEZE_CYCLES = 4
    elif name == "local_freeze_ignored":
        model.LOCAL_FREEZE_TICKS = 40
    elif name == "ttc_old_burst":
        wrap(model.Model, "ttc_timestamp", lambda f: lambda self, burst, time_ps: (
            self.now_at(burst, time_ps) - model.SOB_OFFSET + model.SOB_LATENCY_TICKS))
    elif name == "sob_phase_fixed":
        model.Model.sob_phase = lambda self, burst, sob_ps: 0
    elif name == "forced_after_stop":
        model.Model.forced_by_sob = lambda self, burst: burst.flagged
    elif name == "forced_never":
        model.Model.forced_by_sob = lambda self, burst: False

    # generator output
    elif name == "generator_thin":
        def make(f):
            def generate(case, out_dir):
                result = f(case, out_dir)
                path = Path(out_dir) / "frames.txt"
                lines = path.read_text().splitlines()
                kept = [line for i, line in enumerate(lines)
                        if not (line.startswith("F 1 ") and i % 4 == 0)]
                path.write_text("\n".join(kept) + "\n")
                return result
            return generate
        wrap(generator, "generate", make)
    elif name == "generator_bad_line":
        def make(f):
            def generate(case, out_dir):
                result = f(case, out_dir)
                with open(Path(out_dir) / "events.txt", "a") as events:
                    events.write("12 SOB extra\n")
                return result
            return generate
        wrap(generator, "generate", make)

    # holds, domain resets and clock stops
    elif name == "hold_no_phase":
        wrap(stops, "hold_cut", lambda f: lambda now, centre, horizon: {
            **f(now, centre, horizon),
            **{key: centre for key in ("entry0", "entry1", "control", "candidates")}})
    elif name == "hold_ticks":
        wrap(stops, "hold_cut", lambda f: lambda now, centre, horizon: (
            lambda cut: {**cut, "burst_ticks": cut["burst_ticks"] - 1})(f(now, centre, horizon)))
    elif name == "reset_one_cut":
        wrap(stops, "reset_cut", lambda f: lambda now, phase, horizon: (
            lambda cut: {**cut, **{key: cut["swept"] for key in
                                   ("entry0", "entry1", "control", "candidates")}})(
            f(now, phase, horizon)))
    elif name == "reset_no_phase":
        wrap(stops, "reset_cut", lambda f: lambda now, phase, horizon: f(now, 0, horizon))
    elif name == "window_late":
        wrap(stops, "window_cycle", lambda f: lambda centre, horizon: f(centre, horizon) + 2)
    elif name == "sweep_cut_whole":
        model.Model.sweep_cut = lambda self, engine, slots, low, high, cut: engine.sweep(
            slots, low, high)
    elif name == "blind_send_silent":
        model.Model.loss_fate = lambda self, burst, decided_ps, decision: "returned"
    elif name == "reset_outcome_kept":
        wrap(model.Model, "returned_outcome", lambda f: lambda self, trigger, line, cursor: (
            trigger["outcome"] if trigger["burst"].stop is not None
            and trigger["burst"].stop.resets_core else f(self, trigger, line, cursor)))
    elif name == "lost_line_checked":
        wrap(model.Model, "returned_outcome", lambda f: lambda self, trigger, line, cursor: (
            f(self, trigger, line, cursor) if trigger["outcome"] != "X"
            else (trigger.update(outcome="S") or f(self, trigger, line, cursor))))
    elif name == "held_not_confirmed":
        model.Model.held_ticks = staticmethod(lambda decision: 3 if decision == "S" else 0)
    elif name == "restart_ignored":
        model.Model.ttc_restart = lambda self, burst, time_ps: None
    elif name == "refuse_never":
        model.Model.refusing = lambda self, burst, time_ps, band: False
    elif name == "base_frames_sent":
        model.Model.gone_in_base_reset = lambda self, *args: None
    elif name == "base_phy_hold":
        wrap(stops, "base_reset_times", lambda f: lambda stop_ps, start_ps: (
            lambda times: {**times, "phy_ready": times["phy_ready"] + 8000}
            if "phy_ready" in times else times)(f(stop_ps, start_ps)))
    elif name == "status_not_sticky":
        wrap(model.Model, "read_status", lambda f: lambda self, time_ps, state: f(
            self, time_ps, {**state, "cleared": [state["since"]]}))
    elif name == "status_bit_order":
        wrap(stops, "status_word", lambda f: lambda flags: int(
            format(f(flags), "010b")[::-1], 2))
    elif name == "cut_keeps_all":
        model.Model.cut_at_stop = lambda self, stream, burst, prims, size: prims
    elif name == "stop_lines_dropped":
        def make(f):
            def load(path):
                trace = f(path)
                for kind in ("HOLD", "CRST", "RECV"):
                    trace.other[kind] = files.Columns(kind)
                return trace
            return load
        wrap(files, "load_trace", make)
        model.load_trace = files.load_trace

    # farm settings, taken from the committed copy at every frame
    elif name == "farm_at_sob":
        def make(f):
            def config(self, time_ps, edge=None):
                burst = self.burst_at(time_ps)
                return f(self, time_ps if burst is None else min(time_ps, burst.sob_ps), edge)
            return config
        wrap(model.Model, "farm_config", make)
    elif name == "farm_window_ignored":
        model.Model.farm_address = lambda self, start_ps: [
            self.farm_config(start_ps)[name] for name in ("farm_mac", "farm_ip", "farm_port")]
    elif name == "farm_flush_frozen":
        model.Model.flush_close = lambda self, release_ps, edge=None: (
            release_ps + self.ticks(self.farm_config(release_ps, edge)["farm_flush"]))
    elif name == "farm_flush_retroactive":
        model.Model.flush_close = lambda self, release_ps, edge=None: (
            release_ps + self.ticks(self.farm_config(float("inf"), edge)["farm_flush"]))
    elif name == "farm_flush_at_sob":
        def close(self, release_ps, edge=None):
            burst = self.burst_at(release_ps)
            config = registers.decode(registers.default_words()) if burst is None \
                else burst.config
            return release_ps + self.ticks(config["farm_flush"])
        model.Model.flush_close = close

    # late-primitive spy
    elif name == "spy_stage_cycles":
        spy.STAGE_CYCLES = 3
    elif name == "spy_staging_depth":
        spy.STAGING_DEPTH = 33
    elif name == "spy_round_robin_lowest":
        real = spy.Collector.move

        def move(self, cycle):
            self.served = spy.STREAMS - 1
            return real(self, cycle)
        spy.Collector.move = move
    elif name == "spy_moves_when_full":
        wrap(spy.Collector, "take", lambda f: lambda self, *a, **k: (
            lambda result: setattr(self, "blocked", None) or result)(f(self, *a, **k)))
    elif name == "spy_take_after_move":
        wrap(spy.Collector, "take", lambda f: lambda self, cycle, *a, **k: f(
            self, cycle + 1, *a, **k))
    elif name == "spy_reset_fifo_only":
        spy.Collector.reset = lambda self, cycle: (
            lambda held: self.clear() or held)(len(self.fifo))
    elif name == "spy_lateness_guard":
        wrap(spy, "lateness", lambda f: lambda t, n, horizon, guard=4: f(t, n, horizon, 3))
    elif name == "spy_entry_order":
        formats.spy_entry = lambda stream, t, fine, id, late: struct.pack(
            ">BBHIH", fine, stream, id, t & 0xFFFFFFFF, min(late, 0xFFFF))
    elif name == "spy_tail_count":
        wrap(formats, "trigger_tail", lambda f: lambda entries: (
            lambda x: x[1:2] + x[0:1] + x[2:])(f(entries)))
    elif name == "spy_record_flags":
        wrap(formats, "spy_record", lambda f: lambda entries, seq, burst, variant,
             end=False, loss=False: f(entries, seq, burst, variant, loss, end))
    elif name == "spy_cfg_reset":
        wrap(registers, "default_words", lambda f: lambda: {
            **f(), registers.REG_SPY_INTERVAL: 289})
    elif name == "spy_flush_unchecked":
        wrap(spy.Spy, "config_at", lambda f: lambda self, cycle: {
            **f(self, cycle), "spy_flush": [0] * 5})
    elif name == "spy_interval_unchecked":
        wrap(spy.Spy, "config_at", lambda f: lambda self, cycle: {
            **f(self, cycle), "spy_interval": 0})
    elif name == "spy_series_short":
        spy.Spy.end_series = lambda self, cycle, problem: (
            setattr(self, "boundary", max(self.boundary, self.series["burst"] + 1))
            or setattr(self, "series", None))
    elif name == "spy_cut_unsorted":
        spy.Collector.eligible = lambda self, stream: True
    elif name == "spy_drain_unchecked":
        spy.Spy.check_drained = lambda self, burst, cycle: None
    elif name == "spy_decision_own":
        wrap(spy.Collector, "offer", lambda f: lambda self, cycle, entry, enabled, decision=None:
             f(self, cycle, entry, enabled, None))
    elif name == "spy_lines_unchecked":
        spy.Spy.match_lines = lambda self, lates: None
    elif name == "spy_enable_ignored":
        wrap(spy.Collector, "offer", lambda f: lambda self, cycle, entry, enabled, decision=None:
             f(self, cycle, entry, True, decision))
    elif name == "spy_staged_written_only":
        spy.Collector.staged = lambda self, stream: sum(
            1 for item in self.staging[stream] if item.ready <= self.cycle)
    elif name == "spy_take_own_count":
        wrap(spy.Collector, "take", lambda f: lambda self, cycle, limit, count=None: f(
            self, cycle, limit))
    elif name == "spy_last_empty_stale":
        def make(f):
            def advance(self, cycle):
                kept = self.last_empty
                f(self, cycle)
                self.last_empty = kept
            return advance
        wrap(spy.Collector, "advance", make)
    elif name == "spy_tail_four":
        wrap(formats, "trigger_tail", lambda f: lambda entries: f(list(entries)[:3]))
    elif name == "spy_record_any_count":
        wrap(formats, "spy_record", lambda f: lambda entries, *a, **k: f(
            (list(entries) or [bytes(10)])[:8], *a, **k))
    elif name == "spy_carriers_ignored":
        spy.Spy.wire_carriers = lambda self: spy.deque()
    elif name == "spy_flush_current_head":
        spy.Spy.flushed_head = lambda self, cycle: self.collector.head()
    elif name == "spy_discard_line_optional":
        wrap(spy.Spy, "check_discards", lambda f: lambda self: f(self) if any(
            item["count"] for item in self.discarded) else None)
    elif name == "credit_no_idle":
        credit.IDLE_CYCLES = 0
    elif name == "credit_skip_slow":
        credit.SKIP_CYCLES = 2
    elif name == "credit_spy_ignored":
        credit.RecordQueue.spy_before = lambda self, time_ps: None
    elif name == "spy_tails_in_order":
        wrap(spy.Spy, "tail", lambda f: lambda self, view: formats.trigger_tail([]))
    else:
        raise SystemExit(f"unknown mutant {name}")



MUTANTS = [
    "garbage_rules_true", "garbage_rules_false",
    "garbage_formats_true", "garbage_formats_false",
    "garbage_generator_true",
    "classify_guard", "classify_future", "classify_horizon", "classify_unsigned",
    "insert_equal_front", "insert_overwrite",
    "lane_tie_positive", "lane_window_open", "lane_last_entry",
    "mask_reserved_required", "mask_reference_veto", "mask_no_forbid",
    "mask_no_enable", "mask_veto_patterns",
    "downscale_factor", "downscale_no_reset",
    "order_stream_first", "merge_strict", "merge_no_or", "merge_phantom",
    "word_bit4", "word_highest", "link_74",
    "fcs_no_invert", "fcs_constant", "frame_ip_length", "frame_fcs_order", "parse_accept_all",
    "arp_reply_opcode", "register_count", "response_status",
    "record_flags", "record_burst", "record_parse_swap", "scaler_flags",
    "farm_last_bit", "farm_ttl", "beats_swap",
    "generator_thin", "generator_bad_line",
    "gaps_no_wrap", "lost_frame_no_gap", "age_unsigned", "forced_end_at_s",
    "sob_now_unchecked", "in_flight_unchecked", "forced_after_stop", "forced_never",
    "sob_cut_reset_cycles", "record_by_burst", "freeze_at_sob", "freeze_late",
    "local_freeze_ignored",
    "ttc_old_burst", "sob_phase_fixed",
    "garbage_stops_true", "hold_no_phase", "hold_ticks", "reset_one_cut", "reset_no_phase",
    "window_late", "sweep_cut_whole", "blind_send_silent", "held_not_confirmed",
    "lost_line_checked",
    "reset_outcome_kept", "restart_ignored", "refuse_never", "base_frames_sent",
    "base_phy_hold", "status_not_sticky", "status_bit_order", "cut_keeps_all",
    "stop_lines_dropped",
    "farm_at_sob", "farm_window_ignored", "farm_flush_frozen", "farm_flush_retroactive",
    "farm_flush_at_sob",
    "spy_stage_cycles", "spy_staging_depth", "spy_round_robin_lowest", "spy_moves_when_full",
    "spy_take_after_move", "spy_reset_fifo_only", "spy_lateness_guard", "spy_entry_order",
    "spy_tail_count", "spy_record_flags", "spy_cfg_reset", "spy_flush_unchecked",
    "spy_interval_unchecked", "spy_series_short", "spy_drain_unchecked", "spy_decision_own",
    "spy_lines_unchecked", "spy_tails_in_order", "spy_enable_ignored",
    "spy_staged_written_only", "spy_take_own_count", "spy_last_empty_stale", "spy_tail_four",
    "spy_record_any_count", "spy_carriers_ignored", "credit_no_idle", "credit_skip_slow",
    "credit_spy_ignored", "spy_flush_current_head", "spy_discard_line_optional",
    "spy_cut_unsorted",
]


def run(mutant, out_dir):
    report = out_dir / f"{mutant or 'baseline'}.xml"
    report.unlink(missing_ok=True)
    env = dict(os.environ, PYTHONDONTWRITEBYTECODE="1", OMP_NUM_THREADS="1",
               OPENBLAS_NUM_THREADS="1")
    env.pop("L0TP_MUTANT", None)
    if mutant:
        env["L0TP_MUTANT"] = mutant
    subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider",
                    f"--junitxml={report}", str(HERE)],
                   cwd=ROOT, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if not report.exists():
        raise SystemExit(f"{mutant}: pytest wrote no report")
    failed, total = set(), 0
    for case in ElementTree.parse(report).getroot().iter("testcase"):
        total += 1
        name = f"{case.get('classname')}::{case.get('name')}"
        if case.find("failure") is not None or case.find("error") is not None:
            failed.add(name)
        if case.find("skipped") is not None:
            raise SystemExit(f"{mutant}: {name} was skipped")
    if total == 0:
        raise SystemExit(f"{mutant}: no tests ran")
    return failed, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "modeltest" / "mutants"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    # baseline
    baseline, total = run(None, out_dir)
    print(f"baseline: {len(baseline)} of {total} tests fail on the model itself", flush=True)
    for name in sorted(baseline):
        print(f"  {name}")
    seen = set(baseline)

    # one run per planted bug
    escaped = []
    for mutant in args.names or MUTANTS:
        failed, _ = run(mutant, out_dir)
        caught = failed - baseline
        print(f"{mutant}: {len(caught)} tests fail", flush=True)
        if not caught:
            escaped.append(mutant)
        seen |= failed

    never = total - len(seen)
    print(f"{len(seen)} of {total} tests seen failing, {never} never")
    for case in ElementTree.parse(out_dir / "baseline.xml").getroot().iter("testcase"):
        name = f"{case.get('classname')}::{case.get('name')}"
        if name not in seen:
            print(f"  never failed: {name}")
    if escaped:
        print("escaped: " + " ".join(escaped))
    return 1 if escaped or (never and not args.names) else 0


if __name__ == "__main__":
    sys.exit(main())
