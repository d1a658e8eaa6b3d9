#!/usr/bin/env python3
# ============================================================================
# phase_report.py : divided clock start report and checks
# ============================================================================

import argparse
import bisect
import hashlib
import re
import sys
from collections import defaultdict

PORTS = 8
EXPECTED_START = 6
STEP = {'fab': 2, 'sb': 4}
CASES = ['lnk_alone', 'all_three', 'lnk_phase0', 'lnk_phase1', 'lnk_phase2', 'lnk_phase3']
CASE_TITLES = {
    'lnk_alone':  'rst_lnk_n alone at power-up',
    'all_three':  'rst_lnk_n, rst_fab_n and rst_sb_n together',
    'lnk_phase0': 'rst_lnk_n alone, released in sideband phase 0',
    'lnk_phase1': 'rst_lnk_n alone, released in sideband phase 1',
    'lnk_phase2': 'rst_lnk_n alone, released in sideband phase 2',
    'lnk_phase3': 'rst_lnk_n alone, released in sideband phase 3',
}

# Edges nearer than this to the clk_lnk pin edge or to the next one cannot
# be given a pin edge number with confidence
ATTRIBUTION_GUARD_PS = 50.0

EDGE_RE = re.compile(r'^phase edge (\S+) ([01xzXZ]) ([-\d.]+)\s*$')
POINT_RE = re.compile(r'^phase point (\S+)\s*$')
MARK_RE = re.compile(r'^phase (case|release|end) (\S+) ([-\d.]+)\s*$')
SDF_RE = re.compile(r'^\[sdf\] (.*)$')
TCHK_RE = re.compile(r'^\[tchk\] .*: (\d+) violation')
WIDTH_RE = re.compile(r'\((posedge|negedge) CLK\)\)? \(([\d.]*):([\d.]*):([\d.]*)\)')


# ============================================================================
# Points
# ============================================================================

class Point:
    def __init__(self, name, clock, level, reference, label):
        self.name = name
        self.clock = clock
        self.level = level
        self.reference = reference
        self.label = label


def divided_points():
    points = []
    for port in range(PORTS):
        for level in ('gate', 'register'):
            for clock in ('fab', 'sb'):
                points.append(Point(f'u_port{port}:{clock}:{level}', clock, level,
                                    f'u_port{port}:lnk:{level}', f'u_port{port} clk_{clock} {level}'))
    points.append(Point('clk_fab_out:fab:pin', 'fab', 'pin', None, 'clk_fab_out pin'))
    points.append(Point('clk_sb_out:sb:pin', 'sb', 'pin', None, 'clk_sb_out pin'))
    return points


def reference_names():
    names = ['clk_lnk:lnk:pin', 'sync:lnk:register', 'sync:set:register', 'sync:reset:register',
             'rst_lnk_n:reset:pin', 'rst_fab_n:reset:pin', 'rst_sb_n:reset:pin']
    for port in range(PORTS):
        names += [f'u_port{port}:lnk:gate', f'u_port{port}:lnk:register']
    return names


# ============================================================================
# Run records
# ============================================================================

class Run:
    def __init__(self, corner, folder, delays):
        self.corner = corner
        self.folder = folder
        self.delays = delays
        self.failures = []
        self.points = set()
        self.events = defaultdict(list)
        self.marks = []
        self.sdf_line = None
        self.violations = None
        self.tchk_line = None
        self.timing = None
        self.status = None
        self.min_high = None
        self.min_low = None
        self.cases = {}
        self.results = {}

    def fail(self, text):
        self.failures.append(f'{self.corner}: {text}')


def read_status(run):
    try:
        with open(f'{run.folder}/status') as handle:
            run.status = int(handle.read().strip())
    except (OSError, ValueError):
        run.fail('simulation did not run (no exit status)')
        return False
    if run.status == 124:
        run.fail('simulation timed out')
    elif run.status != 0:
        run.fail(f'simulation exited with status {run.status}')
    return True


def read_log(run):
    try:
        handle = open(f'{run.folder}/sim.log', errors='replace')
    except OSError:
        run.fail('simulation did not run (no log)')
        return False
    with handle:
        for line in handle:
            match = EDGE_RE.match(line)
            if match:
                run.events[match.group(1)].append((float(match.group(3)), match.group(2).lower()))
                continue
            match = POINT_RE.match(line)
            if match:
                run.points.add(match.group(1))
                continue
            match = MARK_RE.match(line)
            if match:
                run.marks.append((match.group(1), match.group(2), float(match.group(3))))
                continue
            match = SDF_RE.match(line)
            if match:
                run.sdf_line = match.group(1)
                continue
            match = TCHK_RE.match(line)
            if match:
                run.violations = int(match.group(1))
                run.tchk_line = line
    if ('end', 'run') not in [(kind, name) for kind, name, _ in run.marks]:
        run.fail('simulation did not reach the end of the bench')
    return True


# The SDF summary must show every entry matched and nothing left out
def check_annotation(run, allow_unannotated):
    if run.delays == 'none':
        return
    line = run.sdf_line
    if line is None:
        run.fail('no SDF annotation summary in the log')
        return
    cells = re.search(r'cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)', line)
    unresolved = re.search(r'(\d+) unresolved', line)
    parse_errors = re.search(r'parse errors (\d+)', line)
    if not cells or not unresolved or not parse_errors:
        run.fail('SDF annotation summary not understood: ' + line[:200])
        return
    if cells.group(1) != cells.group(2) or int(cells.group(3)) or int(cells.group(4)):
        run.fail(f'SDF cells {cells.group(1)}/{cells.group(2)} matched, {cells.group(3)} not found, '
                 f'{cells.group(4)} of another type')
    if int(unresolved.group(1)):
        run.fail(f'SDF leaves {unresolved.group(1)} interconnect delays unresolved')
    if int(parse_errors.group(1)):
        run.fail(f'SDF has {parse_errors.group(1)} parse errors')
    coverage = re.search(r'coverage: (\d+) of (\d+) annotatable instances fully annotated '
                         r'\((\d+) partial, (\d+) not', line)
    if coverage:
        left = int(coverage.group(3)) + int(coverage.group(4))
        if left > allow_unannotated:
            run.fail(f'SDF leaves {left} instances without full delays')
    if run.violations is None:
        run.fail('no timing check summary in the log')


# Timing checks. The clock generator and the top's lnk reset synchronizers
# decide the start edge, so any violation there after the power-up settles
# fails. The rest of the design runs from unknown state with its inputs
# held, and its violations are only counted.
CLOCK_PATH = ('phase_tb.u_dut.u_clk_gen.', 'phase_tb.u_dut.u_rst_lnk_async.', 'phase_tb.u_dut.u_rst_lnk_sync.')


def check_timing(run, settle_time):
    run.timing = None
    if run.delays == 'none':
        return
    rows = []
    try:
        with open(f'{run.folder}/tchk.txt') as handle:
            header = handle.readline().split('\t')
            for line in handle:
                fields = line.rstrip('\n').split('\t')
                if len(fields) >= 4:
                    rows.append(fields)
    except OSError:
        run.fail('no timing check report')
        return
    unit = re.search(r'unit (\d+)(fs|ps)\b', run.tchk_line or '')
    if not header or header[0] != 't' or not unit:
        run.fail('timing check report not understood')
        return
    scale = int(unit.group(1)) / (1000.0 if unit.group(2) == 'fs' else 1.0)
    if run.violations is not None and len(rows) != run.violations:
        run.fail(f'timing check report holds {len(rows)} rows, the log counts {run.violations}')
    late = [(float(fields[0]) * scale, fields) for fields in rows if float(fields[0]) * scale >= settle_time]
    on_clock = [(time, fields) for time, fields in late if fields[1].startswith(CLOCK_PATH)]
    for time, fields in on_clock[:10]:
        run.fail(f'{fields[3]} violation at {time:.1f} ps on {fields[1][len("phase_tb.u_dut."):]}')
    if len(on_clock) > 10:
        run.fail(f'{len(on_clock) - 10} more timing violations on the clock generator')
    units = defaultdict(int)
    for time, fields in late:
        units[fields[1].split('.')[2]] += 1
    run.timing = {'total': len(rows), 'settling': len(rows) - len(late), 'late': len(late),
                  'clock': len(on_clock), 'units': sorted(units.items(), key=lambda item: -item[1])}


# The shortest pulse a clock may carry is the widest WIDTH limit of any
# clock pin in the corner's SDF, for each polarity
def read_widths(run):
    if run.delays == 'none':
        run.fail('no SDF, so no minimum pulse width')
        return
    limits = {'posedge': 0.0, 'negedge': 0.0}
    try:
        with open(f'{run.folder}/widths.txt') as handle:
            for line in handle:
                match = WIDTH_RE.search(line)
                if not match:
                    continue
                values = [float(text) for text in match.groups()[1:] if text]
                limits[match.group(1)] = max(limits[match.group(1)], max(values))
    except OSError:
        run.fail('no WIDTH limits read from the SDF')
        return
    if not limits['posedge'] or not limits['negedge']:
        run.fail('SDF holds no WIDTH limit for clock pins')
        return
    run.min_high = limits['posedge']
    run.min_low = limits['negedge']


# ============================================================================
# Edge numbers
# ============================================================================

def rises(events):
    found = []
    previous = None
    for time, value in events:
        if value == '1' and previous == '0':
            found.append(time)
        previous = value
    return found


def first_change_after(events, time, value):
    for event_time, event_value in events:
        if event_time >= time and event_value == value:
            return event_time
    return None


class Timeline:
    def __init__(self, run):
        self.run = run
        self.pin = rises(run.events['clk_lnk:lnk:pin'])
        if len(self.pin) < 10:
            raise ValueError('fewer than ten clk_lnk edges at the pin')
        gaps = [b - a for a, b in zip(self.pin, self.pin[1:])]
        self.period = sum(gaps) / len(gaps)

    # Pin edge number (1 for the first) of the last pin edge at or before
    # time, and the latency behind it
    def pin_edge(self, time):
        index = bisect.bisect_right(self.pin, time)
        if index == 0:
            return None, None
        return index, time - self.pin[index - 1]

    def attributable(self, latency):
        return ATTRIBUTION_GUARD_PS <= latency <= self.period - ATTRIBUTION_GUARD_PS

    # Rising edges of a clk_lnk copy by pin edge number
    def reference_edges(self, name):
        found = {}
        for time in rises(self.run.events[name]):
            edge, latency = self.pin_edge(time)
            if edge is None:
                continue
            if not self.attributable(latency):
                raise ValueError(f'{name} rises {latency:.1f} ps after a clk_lnk pin edge, '
                                 'too near an edge to be numbered')
            found[edge] = time
        return found


# ============================================================================
# Cases
# ============================================================================

def find_cases(run, timeline, sync_edges):
    marks = {(kind, name): time for kind, name, time in run.marks}
    pin_reset = run.events['rst_lnk_n:reset:pin']
    set_pin = run.events['sync:set:register']
    reset_pin = run.events['sync:reset:register']
    sync_times = sorted(sync_edges.items())
    half = timeline.period / 4
    if not sync_times:
        run.fail('no clk_lnk edge at the synchronizer')
        return {}

    def sync_edge_before(arrival, what, case):
        before = [(edge, time) for edge, time in sync_times if time <= arrival]
        after = [(edge, time) for edge, time in sync_times if time > arrival]
        if not before or not after:
            run.fail(f'{case}: {what} reaches the synchronizer outside the clocked run')
            return None, None, None
        edge, time = before[-1]
        margin_after = arrival - time
        margin_before = after[0][1] - arrival
        if margin_after < half or margin_before < half:
            run.fail(f'{case}: {what} reaches the synchronizer {margin_after:.1f} ps after and '
                     f'{margin_before:.1f} ps before its clock edges, too near to count edges')
        return edge, margin_after, margin_before

    cases = {}
    for case in CASES:
        start = marks.get(('case', case))
        release = marks.get(('release', case))
        if start is None or release is None:
            run.fail(f'{case}: the bench did not run this case')
            continue
        assert_time = first_change_after(pin_reset, start, '0')
        if assert_time is None or assert_time > release:
            run.fail(f'{case}: no assertion of rst_lnk_n found')
            continue
        set_low = first_change_after(set_pin, assert_time, '0')
        reset_low = first_change_after(reset_pin, assert_time, '0')
        set_high = first_change_after(set_pin, release, '1')
        reset_high = first_change_after(reset_pin, release, '1')
        if None in (set_low, reset_low, set_high, reset_high):
            run.fail(f'{case}: rst_lnk_n not seen at the synchronizer')
            continue
        # The power-up assertion comes before the clock reaches the
        # synchronizer and closes no window
        assertion = None
        if max(set_low, reset_low) > sync_times[0][1]:
            assertion, _, _ = sync_edge_before(max(set_low, reset_low), 'the assertion', case)
            if assertion is None:
                continue
        elif case != CASES[0]:
            run.fail(f'{case}: the assertion reaches the synchronizer before its clock runs')
            continue
        released, after, before = sync_edge_before(max(set_high, reset_high), 'the release', case)
        if released is None:
            continue
        pin_edge, pin_offset = timeline.pin_edge(release)
        cases[case] = {
            'assert_edge': assertion,
            'release_edge': released,
            'release_time': release,
            'pin_offset': pin_offset,
            'margin_after': after,
            'margin_before': before,
            'delay': max(set_high, reset_high) - release,
        }
    return cases


# The sideband phase of a release: clk_lnk edges from the last clk_sb_out
# rise before the assertion to the synchronizer edge before the release
def release_phases(run, timeline, cases):
    sb_rises = []
    for time in rises(run.events['clk_sb_out:sb:pin']):
        edge, latency = timeline.pin_edge(time)
        if edge is not None:
            sb_rises.append(edge)
    for case, record in cases.items():
        if record['assert_edge'] is None:
            record['phase'] = None
            continue
        before = [edge for edge in sb_rises if edge <= record['assert_edge']]
        record['phase'] = (record['release_edge'] - before[-1]) % 4 if before else None
        if case.startswith('lnk_phase'):
            wanted = int(case[-1])
            if record['phase'] != wanted:
                run.fail(f'{case}: released in sideband phase {record["phase"]}, not {wanted}')


# ============================================================================
# Divided clocks
# ============================================================================

def check_point(run, timeline, point, references, cases):
    events = run.events[point.name]
    period = timeline.period
    ordered = [case for case in CASES if case in cases]
    if not ordered:
        return
    window_start = timeline.pin[cases[ordered[0]]['release_edge'] - 5]

    # Known values and pulse widths from the first window on
    state = None
    for time, value in events:
        if time <= window_start:
            state = value
    if state != '0':
        run.fail(f'{point.label}: {state} instead of 0 four edges before the first release')
    previous_time = None
    previous_value = state
    for time, value in events:
        if time <= window_start:
            continue
        if value not in '01':
            run.fail(f'{point.label}: unknown value at {time:.1f} ps')
            break
        if previous_time is not None and previous_value != value:
            width = time - previous_time
            limit = run.min_high if previous_value == '1' else run.min_low
            kind = 'high' if previous_value == '1' else 'low'
            if limit is not None and width < limit:
                run.fail(f'{point.label}: {kind} pulse of {width:.1f} ps at {previous_time:.1f} ps, '
                         f'under the minimum {limit:.1f} ps')
        if previous_value != value:
            previous_time = time
            previous_value = value

    # Rising edges by pin edge number, with their offsets
    numbered = []
    for time in rises(events):
        if time <= window_start:
            continue
        if point.reference is None:
            edge, latency = timeline.pin_edge(time)
            if edge is None or not timeline.attributable(latency):
                run.fail(f'{point.label}: rise at {time:.1f} ps cannot be numbered')
                continue
            numbered.append((edge, latency, latency))
            continue
        reference = references[point.reference]
        guess, latency = timeline.pin_edge(time)
        candidates = [edge for edge in (guess - 1, guess, guess + 1) if edge in reference]
        if not candidates:
            run.fail(f'{point.label}: rise at {time:.1f} ps has no clk_lnk edge beside it')
            continue
        edge = min(candidates, key=lambda candidate: abs(time - reference[candidate]))
        offset = time - reference[edge]
        if abs(offset) > period / 4:
            run.fail(f'{point.label}: rise at {time:.1f} ps is {offset:.1f} ps from clk_lnk')
        numbered.append((edge, offset, time - timeline.pin[edge - 1]))

    # Each window runs from the edge after a release to the edge after the
    # next one, and the first from four edges before its release. The
    # gates follow the counter until the third synchronizer edge after the
    # next assertion and stay closed from then to the next release.
    step = STEP[point.clock]
    last_edge = len(timeline.pin)
    for index, case in enumerate(ordered):
        record = cases[case]
        low = record['release_edge'] + (1 if index else -4)
        if index + 1 < len(ordered):
            following = cases[ordered[index + 1]]
            high = following['release_edge'] + 1
            stop = following['assert_edge'] + 3
        else:
            high = last_edge
            stop = last_edge
        seen = [item for item in numbered if low <= item[0] < high]
        expected_start = record['release_edge'] + EXPECTED_START
        result = {'edge': None, 'offset': None, 'latency': None}
        run.results[(case, point.name)] = result
        if not seen:
            run.fail(f'{case}: {point.label} never started')
            continue
        first_edge, offset, latency = seen[0]
        result.update(edge=first_edge - record['release_edge'], offset=offset, latency=latency)
        shift = first_edge - expected_start
        if shift:
            run.fail(f'{case}: {point.label} starts on edge {first_edge - record["release_edge"]}, '
                     f'expected {EXPECTED_START}')
        wanted = set(range(first_edge, min(stop + shift, high - 1) + 1, step))
        got = [item[0] for item in seen]
        if len(got) != len(set(got)):
            run.fail(f'{case}: {point.label} rises twice on one clk_lnk edge')
        extra = sorted(set(got) - wanted)
        missing = sorted(wanted - set(got))
        if extra:
            run.fail(f'{case}: {point.label} has extra edges on '
                     + ', '.join(str(edge - record['release_edge']) for edge in extra[:6]))
        if missing:
            run.fail(f'{case}: {point.label} misses edges on '
                     + ', '.join(str(edge - record['release_edge']) for edge in missing[:6]))


def pulse_summary(run, points):
    widths = defaultdict(list)
    for point in points:
        events = run.events[point.name]
        for (time, value), (next_time, next_value) in zip(events, events[1:]):
            if value == '1' and next_value == '0':
                widths[point.clock].append(next_time - time)
    return {clock: (min(values), max(values)) for clock, values in widths.items() if values}


# ============================================================================
# Report
# ============================================================================

def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def signed(value):
    return '' if value is None else f'{value:+.1f}'


def plain(value):
    return '' if value is None else f'{value:.1f}'


def write_report(arguments, runs, points, failures):
    lines = []
    lines.append('Divided clock start after reset release')
    lines.append('=' * 39)
    lines.append('')

    lines.append('Inputs')
    for text in arguments.input:
        source, _, copy = text.partition('=')
        try:
            lines.append(f'  input     {source}  sha256 {sha256(copy or source)}')
        except OSError:
            lines.append(f'  input     {source}  not read')
    for run in runs:
        if run.delays == 'none':
            lines.append(f'  {run.corner:<8}  zero-delay netlist, no SDF')
        else:
            lines.append(f'  {run.corner:<8}  SDF from the final parasitics, {run.delays} values, '
                         f'log {run.folder}/sim.log')
    lines.append('')

    lines.append('Rules')
    lines.append(f'  Expected  first rising edge of clk_fab and clk_sb on clk_lnk edge {EXPECTED_START} '
                 'after the release')
    lines.append('  Counting  edge 1 is the first clk_lnk edge at the top lnk reset synchronizer '
                 '(u_rst_lnk_async)')
    lines.append('            after the release reaches it, and every point keeps that numbering')
    lines.append('  Offset    gate and register rises from the same clk_lnk edge at the lnk gate or '
                 'lnk synchronizer')
    lines.append('            of the same partition, forwarded pins from the clk_lnk pin; latency is '
                 'from the clk_lnk pin')
    lines.append('  Margins   the release reaches the synchronizer at least a quarter period after one of its '
                 'edges and before the next')
    lines.append('  Stop      no divided edge from the fourth synchronizer edge after an assertion '
                 'until the restart')
    for run in runs:
        if run.min_high is not None:
            lines.append(f'  Pulse     {run.corner}: high pulses at least {run.min_high:.1f} ps, low '
                         f'pulses at least {run.min_low:.1f} ps (widest WIDTH limit of a clock pin '
                         'in the SDF)')
    lines.append('')

    lines.append('Releases')
    lines.append(f'  {"case":<12} {"corner":<7} {"after pin edge":>14} {"reset delay":>12} '
                 f'{"sync margins, after / before":>30} {"sb phase":>9}')
    for case in CASES:
        for run in runs:
            record = run.cases.get(case)
            if record is None:
                lines.append(f'  {case:<12} {run.corner:<7} {"not run":>14}')
                continue
            margins = f'{record["margin_after"]:.0f} / {record["margin_before"]:.0f}'
            phase = '' if record.get('phase') is None else str(record['phase'])
            lines.append(f'  {case:<12} {run.corner:<7} {record["pin_offset"]:>11.1f} ps '
                         f'{record["delay"]:>9.1f} ps {margins:>27} ps {phase:>9}')
    lines.append('')

    for case in CASES:
        lines.append(f'Case {case}: {CASE_TITLES[case]}')
        header = f'  {"point":<28}'
        for run in runs:
            header += f' {run.corner + " edge":>8} {"offset":>8} {"latency":>8}'
        lines.append(header)
        for point in points:
            row = f'  {point.label:<28}'
            for run in runs:
                result = run.results.get((case, point.name), {})
                edge = result.get('edge')
                row += f' {"" if edge is None else edge:>8} {signed(result.get("offset")):>8} ' \
                       f'{plain(result.get("latency")):>8}'
            lines.append(row)
        lines.append('')

    lines.append('Summary')
    for run in runs:
        for level in ('gate', 'register', 'pin'):
            offsets = [result['offset'] for (case, name), result in run.results.items()
                       if result.get('offset') is not None and name.endswith(':' + level)]
            if offsets:
                lines.append(f'  {run.corner:<4} {level:<9} offsets {min(offsets):+7.1f} to '
                             f'{max(offsets):+7.1f} ps over {len(offsets)} starts')
        for clock, (shortest, longest) in sorted(pulse_summary(run, points).items()):
            lines.append(f'  {run.corner:<4} clk_{clock:<5} high pulses {shortest:.1f} to {longest:.1f} ps')
    lines.append('')

    lines.append('Timing checks')
    for run in runs:
        timing = run.timing
        if timing is None:
            lines.append(f'  {run.corner:<4} not read')
            continue
        units = ', '.join(f'{unit} {count}' for unit, count in timing['units'][:4]) or 'none'
        lines.append(f'  {run.corner:<4} {timing["total"]} violations: {timing["settling"]} while the '
                     f'power-up settles, {timing["late"]} later ({units}), '
                     f'{timing["clock"]} on the clock generator')
    lines.append('')

    lines.append('Checks')
    if failures:
        for text in failures:
            lines.append('  FAIL ' + text)
    else:
        count = sum(len(run.results) for run in runs)
        lines.append(f'  every start on edge {EXPECTED_START}, no glitch, no extra or missing edge '
                     f'({count} starts over {len(runs)} corners)')
    lines.append('')
    lines.append('PHASE REPORT ' + ('FAIL' if failures else 'PASS'))
    return '\n'.join(lines) + '\n'


# ============================================================================
# Main
# ============================================================================

def analyse(run, points, allow_unannotated):
    if not read_status(run) or not read_log(run):
        return
    check_annotation(run, allow_unannotated)
    read_widths(run)
    for name in reference_names() + [point.name for point in points]:
        if name not in run.points:
            run.fail(f'signal {name} not found in the bench')
        elif not run.events[name]:
            run.fail(f'signal {name} never changed')
    if any('not found' in text or 'never changed' in text for text in run.failures):
        return
    try:
        timeline = Timeline(run)
        references = {name: timeline.reference_edges(name) for name in reference_names()
                      if name.startswith('u_port')}
        sync_edges = timeline.reference_edges('sync:lnk:register')
    except ValueError as error:
        run.fail(str(error))
        return
    run.cases = find_cases(run, timeline, sync_edges)
    release_phases(run, timeline, run.cases)
    if CASES[0] in run.cases:
        check_timing(run, timeline.pin[run.cases[CASES[0]]['release_edge'] - 5])
    else:
        run.fail('no first release, so the power-up settling is unknown')
    for point in points:
        check_point(run, timeline, point, references, run.cases)


def main():
    parser = argparse.ArgumentParser(description='divided clock start report')
    parser.add_argument('--run', action='append', required=True,
                        help='CORNER:FOLDER:DELAYS, DELAYS being max, min or none')
    parser.add_argument('--input', action='append', default=[], help='SOURCE=COPY, hashed from the copy')
    parser.add_argument('--allow-unannotated', type=int, default=0)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    points = divided_points()
    runs = []
    for text in arguments.run:
        parts = text.split(':')
        if len(parts) != 3 or parts[2] not in ('max', 'min', 'none'):
            parser.error(f'--run {text}: CORNER:FOLDER:DELAYS expected')
        runs.append(Run(*parts))

    for run in runs:
        analyse(run, points, arguments.allow_unannotated)

    failures = [text for run in runs for text in run.failures]
    report = write_report(arguments, runs, points, failures)
    with open(arguments.out, 'w') as handle:
        handle.write(report)

    for text in failures[:40]:
        print('FAIL ' + text)
    if len(failures) > 40:
        print(f'... {len(failures) - 40} more in {arguments.out}')
    print('PHASE REPORT ' + ('FAIL' if failures else 'PASS') + f' ({arguments.out})')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
