import math
import random
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import dorado_model as model
import gen_vectors

ZERO = (0,) * 16


def snapshot_beats(samples=None):
    samples = samples or {}
    beats = []
    for row in range(8):
        for bin_index in range(16):
            sample_i, sample_q = samples.get((row, bin_index), (ZERO, ZERO))
            beats.append(model.Beat(row, bin_index, sample_i, sample_q))
    return beats


def tags(pairs):
    return [model.Beat(row, bin_index, ZERO, ZERO) for row, bin_index in pairs]


def full_tags():
    return [(row, bin_index) for row in range(8) for bin_index in range(16)]


def enable(commit=True):
    # revision 1: a CTRL write with COMMIT set leaves ENABLE as it is, so a commit and an enable are two writes,
    # the commit first
    return [model.Write(model.CTRL, 0x2), model.Write(model.CTRL, 0x1)] if commit else [model.Write(model.CTRL, 0x1)]


def zone_write(length, last):
    return model.Write(model.ZONE, length | (last << 16))


# quarter-wave table

def test_table_values():
    # typed from the table formula, evaluated separately
    expected = {0: 25, 1: 75, 3: 176, 127: 5774, 128: 5810, 252: 8189, 254: 8191, 255: 8191}
    for index, value in expected.items():
        assert model.QUARTER_WAVE[index] == value


def test_table_within_half_step():
    for index, value in enumerate(model.QUARTER_WAVE):
        exact = 8191 * math.sin(2 * math.pi * (index + 0.5) / 1024)
        assert abs(value - exact) <= 0.5
        assert 0 < value <= 8191


@pytest.mark.parametrize("phase, sine, cosine", [
    (0x0000, 25, 8191),
    (0x003F, 25, 8191),
    (0x0040, 75, 8191),
    (0x2000, 5810, 5774),
    (0x4000, 8191, -25),
    (0x5FC0, 5810, -5774),
    (0x8000, -25, -8191),
    (0xC000, -8191, 25),
    (0xFFFF, -25, 8191),
])
def test_quadrants(phase, sine, cosine):
    assert model.sin_cos(phase) == (sine, cosine)


def test_quadrant_symmetry():
    for p in range(1024):
        sine, cosine = model.sin_cos(p << 6)
        assert model.sin_cos(((p + 256) % 1024) << 6)[0] == cosine
        assert model.sin_cos((1023 - p) << 6)[0] == -sine


# phase

def test_q_sequences():
    az = model.SnapshotConfig(az_near=(4, 0))
    el = model.SnapshotConfig(el_near=(4, 0))
    assert [model.az_phase(az, 0, 0, e) for e in range(16)] == [
        225, 169, 121, 81, 49, 25, 9, 1, 1, 9, 25, 49, 81, 121, 169, 225]
    assert [model.el_phase(el, 0, 0, r) for r in range(8)] == [49, 25, 9, 1, 1, 9, 25, 49]


def test_phase_by_hand():
    az = model.SnapshotConfig(az_steer=(0x0100, 0x0010, 0x0003, 0x0001), az_near=(0x0020, 0x0002))
    assert model.az_phase(az, 2, 3, 5) == 1752
    el = model.SnapshotConfig(el_steer=(0x0200, 0x0020, 0x0004, 0x0002), el_near=(0x0010, 0x0003))
    assert model.el_phase(el, 3, 2, 6) == 3905


def test_phase_wraps():
    steer = model.SnapshotConfig(az_steer=(0xFFFF, 0, 0, 0))
    assert model.az_phase(steer, 0, 0, 15) == 65521
    # near-field registers are read unsigned: 0xffff is not -1 here
    near = model.SnapshotConfig(az_near=(0xFFFF, 0))
    assert model.az_phase(near, 0, 0, 0) == 16327
    wrapped_bin = model.SnapshotConfig(az_near=(0xFFFF, 0x0001))
    assert model.az_phase(wrapped_bin, 0, 1, 7) == 0


def test_differences_match_formula():
    rng = random.Random(7)
    for _ in range(300):
        config = model.SnapshotConfig(
            az_steer=tuple(rng.randrange(1 << 16) for _ in range(4)),
            el_steer=tuple(rng.randrange(1 << 16) for _ in range(4)),
            az_near=(rng.randrange(1 << 16), rng.randrange(1 << 16)),
            el_near=(rng.randrange(1 << 16), rng.randrange(1 << 16)),
        )
        az_beam = rng.randrange(32)
        el_beam = rng.randrange(16)
        k = rng.randrange(16)
        assert model.az_phases_by_differences(config, az_beam, k) == [
            model.az_phase(config, az_beam, k, e) for e in range(16)]
        assert model.el_phases_by_differences(config, el_beam, k) == [
            model.el_phase(config, el_beam, k, r) for r in range(8)]


# arithmetic

@pytest.mark.parametrize("value, shift, expected", [
    (-3, 1, -1),
    (3, 1, 2),
    (-1, 1, 0),
    (1, 1, 1),
    (2, 2, 1),
    (-2, 2, 0),
    (-3, 2, -1),
    (5, 0, 5),
    (-5, 0, -5),
    (1 << 30, 31, 1),
    ((1 << 30) - 1, 31, 0),
    (-(1 << 30), 31, 0),
    (-(1 << 30) - 1, 31, -1),
])
def test_round(value, shift, expected):
    assert model.round_shift(value, shift) == expected


@pytest.mark.parametrize("value, expected", [
    (32767, 32767), (32768, 32767), (1 << 40, 32767),
    (-32768, -32768), (-32769, -32768), (0, 0),
])
def test_saturate(value, expected):
    assert model.saturate(value) == expected


def test_multiply():
    assert model.multiply(1, 0, 0, 1) == (0, -1)
    assert model.multiply(0, 1, 0, 1) == (1, 0)
    assert model.multiply(3, 4, 2, 5) == (26, -7)
    assert model.multiply(-2048, -2048, -8191, -8191) == (33550336, 0)


# corner turn

def test_corner_turn_location():
    assert model.corner_turn_location(0, 0, 0, 0) == (0, 0, 0)
    assert model.corner_turn_location(0, 0, 31, 15) == (0, 511, 0)
    assert model.corner_turn_location(1, 5, 3, 7) == (6, 55, 1)
    assert model.corner_turn_location(1, 6, 1, 2) == (7, 18, 0)


def test_corner_turn_halves():
    memory = [{} for _ in range(8)]
    model.corner_turn_write(memory, 1, 1, 2, 3, -1, 2)
    assert memory[4][35] == 0x0002FFFF00000000
    model.corner_turn_write(memory, 1, 0, 2, 3, 0x1234, -2)
    assert memory[4][35] == 0x0002FFFFFFFE1234
    assert model.corner_turn_read([{35: memory[4][35]}] * 8, 1, 2, 3)[:2] == [(0x1234, -2), (-1, 2)]


# snapshots worked by hand

def test_single_element_snapshot():
    sample = ((1000,) + (0,) * 15, ZERO)
    snapshots = model.run([*enable()] + snapshot_beats({(0, 0): sample}))
    assert len(snapshots) == 1
    outputs = snapshots[0].outputs
    assert len(outputs) == 8192
    order = [(a * 16 + b, k) for a in range(32) for k in range(16) for b in range(16)]
    assert [(beam, k) for beam, k, _, _ in outputs] == order
    for beam, k, value_i, value_q in outputs:
        assert (value_i, value_q) == ((62, 0) if k == 0 else (0, 0))
    partial = snapshots[0].result.partial
    assert partial[(0, 0, 17)] == (500, -2)
    assert partial[(1, 0, 17)] == (0, 0)


def test_steered_element_snapshot():
    sample = ((0, 0, 1000) + (0,) * 13, ZERO)
    events = [model.Write(model.AZ_STEER_BASE, 0x1000), *enable()]
    snapshots = model.run(events + snapshot_beats({(0, 0): sample}))
    partial = snapshots[0].result.partial
    assert partial[(0, 0, 9)] == (352, -355)
    assert set(output[2:] for output in snapshots[0].outputs if output[1] == 0) == {(44, -45)}


def test_buffer_does_not_change_outputs():
    rng = random.Random(3)
    samples = [[(tuple(rng.randrange(-2048, 2048) for _ in range(16)),
                 tuple(rng.randrange(-2048, 2048) for _ in range(16))) for _ in range(16)] for _ in range(8)]
    config = model.SnapshotConfig(az_steer=(11, 222, 3333, 4444), el_near=(555, 66))
    first = model.process_snapshot(config, samples, 0)
    second = model.process_snapshot(config, samples, 1)
    assert first.outputs == second.outputs


def float_weights(steer, near, beams, positions, centre_twice):
    b = np.arange(beams)[:, None, None]
    k = np.arange(16)[None, :, None]
    position = np.arange(positions)[None, None, :]
    base, beam_step, bin_step, cross = steer
    s = (base + b * beam_step + k * bin_step + b * k * cross) % 65536
    n = (near[0] + k * near[1]) % 65536
    t = (n * (2 * position - centre_twice) ** 2) % 262144
    phase = (position * s + t // 4) % 65536
    p = phase // 64
    angle = 2 * np.pi * (p + 0.5) / 1024
    return np.cos(angle) * 8191 - 1j * np.sin(angle) * 8191


def test_matches_float_reference():
    rng = np.random.default_rng(11)
    samples_i = rng.integers(-2048, 2048, size=(8, 16, 16))
    samples_q = rng.integers(-2048, 2048, size=(8, 16, 16))
    config = model.SnapshotConfig(
        az_steer=(0x1357, 0x0840, 0x00C4, 0x0011), el_steer=(0x2468, 0x1100, 0x0031, 0x0007),
        az_near=(0x9ABC, 0x0123), el_near=(0x0F0F, 0xF00D))
    samples = [[(tuple(int(v) for v in samples_i[r, k]), tuple(int(v) for v in samples_q[r, k]))
                for k in range(16)] for r in range(8)]
    result = model.process_snapshot(config, samples)
    assert result.az_saturated == 0 and result.out_saturated == 0

    # the table entries differ from the exact sine by at most 0.5, which stays inside the tolerance
    x = samples_i + 1j * samples_q
    partial = np.einsum("rke,ake->rka", x, float_weights(config.az_steer, config.az_near, 32, 16, 15)) / 2 ** 14
    out = np.einsum("rka,bkr->akb", partial, float_weights(config.el_steer, config.el_near, 16, 8, 7)) / 2 ** 16
    got = np.array([complex(i, q) for _, _, i, q in result.outputs]).reshape(32, 16, 16)
    assert np.max(np.abs(got.real - out.real)) < 2.5
    assert np.max(np.abs(got.imag - out.imag)) < 2.5


# ingest and configuration

def test_zone_sequence():
    events = [zone_write(1, 2), *enable()]
    for _ in range(8):
        events += tags(full_tags())
    snapshots = model.run(events, compute=False)
    assert [s.zone for s in snapshots] == [0, 0, 1, 1, 2, 2, 0, 0]


def test_zone_near_field_captured():
    events = [zone_write(0, 7)]
    for zone in range(8):
        events.append(model.Write(model.az_near_base(zone), 0x100 + zone))
        events.append(model.Write(model.el_near_bin(zone), 0x200 + zone))
    events += enable()
    for _ in range(9):
        events += tags(full_tags())
    snapshots = model.run(events, compute=False)
    assert [s.zone for s in snapshots] == [0, 1, 2, 3, 4, 5, 6, 7, 0]
    for snapshot in snapshots:
        assert snapshot.config.az_near == (0x100 + snapshot.zone, 0)
        assert snapshot.config.el_near == (0, 0x200 + snapshot.zone)


def test_restart_command():
    events = [zone_write(0, 7), *enable()]
    events += tags(full_tags()) + tags(full_tags()) + tags(full_tags())
    events += [model.Write(model.CTRL, 0x5)]
    events += tags(full_tags()) + tags(full_tags())
    assert [s.zone for s in model.run(events, compute=False)] == [0, 1, 2, 0, 1]


def test_restart_on_same_edge_as_start():
    events = [zone_write(0, 7), *enable()]
    events += tags(full_tags()) + tags(full_tags())
    events += tags([(0, 0)]) + [model.Write(model.CTRL, 0x5)] + tags(full_tags()[1:])
    events += tags(full_tags())
    assert [s.zone for s in model.run(events, compute=False)] == [0, 1, 2, 0]


def test_enable_rising_restarts():
    events = [zone_write(0, 7), *enable()]
    events += tags(full_tags()) + tags(full_tags())
    events += [model.Write(model.CTRL, 0x0), model.Write(model.CTRL, 0x1)]
    events += tags(full_tags())
    assert [s.zone for s in model.run(events, compute=False)] == [0, 1, 0]
    again = [zone_write(0, 7), *enable()] + tags(full_tags())
    again += [model.Write(model.CTRL, 0x1)] + tags(full_tags())
    assert [s.zone for s in model.run(again, compute=False)] == [0, 1]


def test_zone_limits_lowered():
    events = [zone_write(3, 7), *enable()]
    events += tags(full_tags()) * 3
    events += [zone_write(0, 7), *enable()]
    events += tags(full_tags()) * 2
    assert [s.zone for s in model.run(events, compute=False)] == [0, 0, 0, 1, 2]
    events = [zone_write(0, 7), *enable()]
    events += tags(full_tags()) * 5
    events += [zone_write(0, 2), *enable()]
    events += tags(full_tags()) * 2
    assert [s.zone for s in model.run(events, compute=False)] == [0, 1, 2, 3, 4, 0, 1]


def test_unexpected_first_beat():
    restarted = model.DoradoModel()
    restarted.apply(zone_write(0, 7))
    for write in enable():
        restarted.apply(write)
    finished = [restarted.apply(event) for event in tags([(3, 0), (3, 1)] + full_tags())]
    assert restarted.tag_error
    assert [s.zone for s in finished if s is not None] == [0]
    assert restarted.dropped == 2


def test_row_zero_bin_zero_abandons_and_starts():
    engine = model.DoradoModel()
    events = [zone_write(0, 7), *enable()]
    events += tags(full_tags()[:40])
    events += tags(full_tags())
    snapshots = model.run(events, compute=False, model=engine)
    assert [(s.number, s.zone) for s in snapshots] == [(1, 1)]
    assert engine.abandoned == 1
    assert engine.dropped == 0
    assert engine.tag_error


def test_wrong_tag_drops_until_row_zero():
    engine = model.DoradoModel()
    events = [zone_write(0, 7), *enable()]
    events += tags(full_tags()[:36] + full_tags()[37:])
    events += tags(full_tags())
    snapshots = model.run(events, compute=False, model=engine)
    assert [(s.number, s.zone) for s in snapshots] == [(1, 1)]
    assert engine.dropped == 128 - 37
    assert engine.counted_starts == 2


def test_lower_row_is_counted_start():
    engine = model.DoradoModel()
    events = [zone_write(0, 7), *enable()]
    events += tags(full_tags()[:90])
    events += tags([(1, 3), (1, 4)])
    events += tags(full_tags())
    snapshots = model.run(events, compute=False, model=engine)
    assert [s.zone for s in snapshots] == [2]
    assert engine.counted_starts == 3
    assert engine.status() >> 4 == 2


def test_tag_error_clear():
    engine = model.DoradoModel()
    model.run([*enable()] + tags([(0, 0), (0, 2)]), compute=False, model=engine)
    assert engine.status() & 0x2
    engine.apply(model.Write(model.STATUS, 0x2))
    assert not engine.status() & 0x2


def test_commit_timing():
    engine = model.DoradoModel()
    events = [model.Write(model.SHIFT, 0x0305), *enable()]
    events += tags(full_tags()[:1])
    events += [model.Write(model.SHIFT, 0x0407), model.Write(model.CTRL, 0x3)]
    events += tags(full_tags()[1:])
    events += tags(full_tags())
    snapshots = model.run(events, compute=False, model=engine)
    assert [(s.config.az_shift, s.config.out_shift) for s in snapshots] == [(5, 3), (7, 4)]
    assert not engine.commit_pending


def test_commit_pending():
    engine = model.DoradoModel()
    assert engine.status() & 0x1
    for write in enable():
        engine.apply(write)
    assert engine.status() & 0x1
    for event in tags(full_tags()[:1]):
        engine.apply(event)
    assert not engine.status() & 0x1
    engine.apply(model.Write(model.CTRL, 0x3))
    assert engine.status() & 0x1
    for event in tags(full_tags()[1:] + full_tags()[:1]):
        engine.apply(event)
    assert not engine.status() & 0x1


def test_commit_pending_after_axi_reset():
    engine = model.DoradoModel()
    for write in enable():
        engine.apply(write)
    for event in tags(full_tags()[:1]):
        engine.apply(event)
    engine.apply(model.AxiReset())
    assert engine.status() & 0x1


def test_staged_without_commit():
    events = [*enable(), model.Write(model.AZ_STEER_BEAM, 0x1234)] + tags(full_tags())
    snapshot = model.run(events, compute=False)[0]
    assert snapshot.config.az_steer == (0, 0, 0, 0)
    assert (snapshot.config.az_shift, snapshot.config.out_shift) == (14, 16)


def test_intake_closed():
    with pytest.raises(model.IntakeClosed):
        model.run(tags([(0, 0)]), compute=False)
    events = [*enable()] + tags(full_tags()[:10]) + [model.Write(model.CTRL, 0x0)] + tags(full_tags()[10:])
    assert len(model.run(events, compute=False)) == 1
    with pytest.raises(model.IntakeClosed):
        model.run(events + tags([(0, 0)]), compute=False)


def test_axi_reset():
    events = [model.Write(model.SHIFT, 0x0305), *enable()]
    events += tags(full_tags()[:5]) + [model.AxiReset()] + tags(full_tags()[5:])
    snapshots = model.run(events, compute=False)
    assert snapshots[0].config.az_shift == 5
    with pytest.raises(model.IntakeClosed):
        model.run(events + tags([(0, 0)]), compute=False)
    events += [model.Write(model.CTRL, 0x1)] + tags(full_tags())
    snapshots = model.run(events, compute=False)
    assert (snapshots[1].config.az_shift, snapshots[1].config.out_shift) == (14, 16)


# vector files

def test_line_formats():
    beat = model.Beat(5, 9, (1, -1) + (0,) * 14, (-2048, 2047) + (0,) * 14)
    assert gen_vectors.beat_line(beat) == "5900" + "000" * 14 + "7ff800" + "000" * 14 + "fff001"
    assert gen_vectors.output_line((300, 7, -1, 2)) == "12c70002ffff"
    assert gen_vectors.register_line(model.Write(0x144, 0xABCD)) == "000001440000abcd"


def test_two_snapshots_case(tmp_path):
    snapshots = gen_vectors.generate("two_snapshots", tmp_path)
    assert [s.zone for s in snapshots] == [0, 1]
    assert snapshots[0].config.az_near != snapshots[1].config.az_near
    assert snapshots[0].config.el_near != snapshots[1].config.el_near
    regs = (tmp_path / "two_snapshots.regs.hex").read_text().splitlines()
    # revision 1: the commit and the enable are two CTRL writes, the commit first
    assert regs[-2:] == ["0000000000000002", "0000000000000001"]
    for name in ("regs", "beats", "out"):
        generated = (tmp_path / f"two_snapshots.{name}.hex").read_bytes()
        committed = (ROOT / "tests" / "cases" / f"two_snapshots.{name}.hex").read_bytes()
        assert generated == committed, f"tests/cases/two_snapshots.{name}.hex differs from the generator"


# revisions: release 1.0 is revision 0, releases 1.1 to 5.0 revision 1, release 6.0 revision 2, the model's default

# ENABLE after a CTRL write of bits 2:0 with wstrb[0] = 1, from an enabled and a disabled start, written out from
# the change request: in revision 0 every CTRL write writes ENABLE, in revision 1 only one with COMMIT and RESTART 0
ENABLE_AFTER = {
    0: {True: [0, 1, 0, 1, 0, 1, 0, 1], False: [0, 1, 0, 1, 0, 1, 0, 1]},
    1: {True: [0, 1, 1, 1, 1, 1, 1, 1], False: [0, 1, 0, 0, 0, 0, 0, 0]},
}


def test_default_revision_is_revision_2():
    assert model.DoradoModel().revision == 2
    assert model.DoradoModel().read(model.INFO) == 0x00020802
    assert model.DoradoModel(1).read(model.INFO) == 0x00010802
    assert model.DoradoModel(0).read(model.INFO) == 0x00000802
    with pytest.raises(ValueError):
        model.DoradoModel(3)


@pytest.mark.parametrize("revision", [0, 1])
@pytest.mark.parametrize("enabled", [True, False], ids=["enabled", "disabled"])
@pytest.mark.parametrize("lane0", [1, 0], ids=["wstrb0_1", "wstrb0_0"])
@pytest.mark.parametrize("value", range(8))
def test_ctrl_write(revision, value, lane0, enabled):
    engine = model.DoradoModel(revision)
    # every counted start moves the zone on, so a restart shows as zone 0
    events = [zone_write(0, 7), model.Write(model.CTRL, 0x2), model.Write(model.CTRL, 0x1)]
    events += tags(full_tags()) * 2
    assert [s.zone for s in model.run(events, compute=False, model=engine)] == [0, 1]
    if not enabled:
        engine.apply(model.Write(model.CTRL, 0x0))
    engine.apply(model.Write(model.SHIFT, 0x0305))
    assert engine.read(model.CTRL) == int(enabled)
    assert not engine.commit_pending and not engine.restart_armed

    # the bits above 2 are not read, and the other lanes of the strobe do nothing
    engine.apply(model.Write(model.CTRL, 0xFFFFFFF8 | value, 0xE | lane0))
    enable = ENABLE_AFTER[revision][enabled][value] if lane0 else int(enabled)
    commit = bool(lane0 and value & 0x2)
    restart = bool(lane0 and (value & 0x4 or (enable and not enabled)))
    assert engine.read(model.CTRL) == enable
    assert bool(engine.status() & 0x1) == commit
    assert engine.restart_armed == restart

    # a snapshot started after the write; closed intake is opened by ENABLE alone, which arms a restart of its own
    if not enable:
        with pytest.raises(model.IntakeClosed):
            engine.apply(tags([(0, 0)])[0])
        engine.apply(model.Write(model.CTRL, 0x1))
        restart = True
    snapshots = model.run(tags(full_tags()), compute=False, model=engine)
    assert [s.zone for s in snapshots] == [0 if restart else 2]
    assert (snapshots[0].config.az_shift, snapshots[0].config.out_shift) == ((5, 3) if commit else (14, 16))
    assert not engine.commit_pending and not engine.restart_armed


@pytest.mark.parametrize("revision", [0, 1])
def test_commit_while_intake_runs(revision):
    # the driver of the change request: a write of 2 commits a new set while intake runs
    events = [model.Write(model.CTRL, 0x1)] + tags(full_tags()[:10]) + [model.Write(model.CTRL, 0x2)]
    events += tags(full_tags()[10:])
    assert len(model.run(events, compute=False, revision=revision)) == 1
    if revision == 0:
        with pytest.raises(model.IntakeClosed):
            model.run(events + tags([(0, 0)]), compute=False, revision=revision)
    else:
        assert len(model.run(events + tags(full_tags()), compute=False, revision=revision)) == 2


@pytest.mark.parametrize("revision, info", [(0, 0x00000802), (1, 0x00010802), (2, 0x00020802)])
def test_info(revision, info):
    engine = model.DoradoModel(revision)
    assert engine.read(model.INFO) == info
    assert (info & 0x3, (info >> 8) & 0xFF, (info >> 16) & 0xFF, info >> 24) == (2, 8, revision, 0)
    # read-only, and not moved by the other registers
    events = [model.Write(model.INFO, 0xFFFFFFFF), model.Write(model.CTRL, 0x7), model.Write(model.CTRL, 0x1)]
    model.run(events + tags(full_tags()), compute=False, model=engine)
    assert engine.read(model.INFO) == info


@pytest.mark.parametrize("revision", [0, 1])
def test_staged_strobes(revision):
    engine = model.DoradoModel(revision)
    engine.apply(model.Write(model.ZONE, 0xFFFFFFFF, 0x4))
    assert engine.read(model.ZONE) == 0x00070000
    engine.apply(model.Write(model.ZONE, 0x00001234, 0x1))
    assert engine.read(model.ZONE) == 0x00070034
    engine.apply(model.Write(model.SHIFT, 0x00000A07, 0x2))
    assert engine.read(model.SHIFT) == 0x00000A0E
    engine.apply(model.Write(model.AZ_STEER_BASE, 0xFFFFFFFF, 0x0))
    assert engine.read(model.AZ_STEER_BASE) == 0
    engine.apply(model.Write(model.STATUS, 0x2, 0xE))
    assert engine.read(0x00C) == 0


def test_two_snapshots_revision_0(tmp_path):
    snapshots = gen_vectors.generate("two_snapshots", tmp_path, revision=0)
    assert [s.zone for s in snapshots] == [0, 1]
    regs = (tmp_path / "two_snapshots.regs.hex").read_text().splitlines()
    committed = (ROOT / "tests" / "cases" / "two_snapshots.regs.hex").read_text().splitlines()
    # revision 0 commits and enables in one write, and nothing else differs from the committed revision 1 files
    assert regs[-1] == "0000000000000003"
    assert regs[:-1] == committed[:-2] and committed[-2:] == ["0000000000000002", "0000000000000001"]
    for name in ("beats", "out"):
        generated = (tmp_path / f"two_snapshots.{name}.hex").read_bytes()
        assert generated == (ROOT / "tests" / "cases" / f"two_snapshots.{name}.hex").read_bytes()


def test_revision_1_refuses_commit_and_enable_in_one_write():
    # the revision 0 register writes leave intake closed in revision 1
    writes, beats = gen_vectors.two_snapshots(random.Random(20501), 0)
    with pytest.raises(model.IntakeClosed):
        model.run(writes + beats, compute=False, revision=1)
    with pytest.raises(ValueError):
        gen_vectors.register_line(model.Write(model.CTRL, 0x1, 0x1))


# memory self-test

def idle_engine(layout="512x64"):
    engine = model.DoradoModel(layout=layout)
    engine.apply(model.Cycles(100))
    return engine


def start(engine, check=False):
    engine.apply(model.Write(model.MEMTEST, model.MEMTEST_START | (model.MEMTEST_CHECK if check else 0)))


@pytest.mark.parametrize("banks, words", [(8, 512), (4, 1024)])
def test_memtest_length(banks, words):
    # 5 reads and 10 half-word writes per word and background, plus the start and the last read's five edges
    assert banks * model.march_accesses(words) == model.MEMTEST_ACCESS_CYCLES == 122880
    assert model.MEMTEST_CYCLES == model.MEMTEST_ACCESS_CYCLES + 6


def test_march_fault_free_and_check():
    bank = [random.Random(3).getrandbits(64) for _ in range(16)]
    assert model.march_bank(bank) == []
    assert bank == model.memtest_image(1, 16)[0]
    # CHECK inverts bit 0 of the expected word on the first read of the bank, at address 0
    assert model.march_bank(bank, check=True) == [0]
    assert bank == model.memtest_image(1, 16)[0]


def test_memtest_image():
    image = model.memtest_image(8, 512)
    assert len(image) == 8 and all(len(bank) == 512 for bank in image)
    assert image[3][10] == 0xAAAAAAAA55555555
    assert image[7][11] == 0x55555555AAAAAAAA


class StuckBank(list):
    def __init__(self, words, address, bit, value):
        super().__init__([0] * words)
        self.stuck = (address, bit, value)

    def __setitem__(self, address, word):
        stuck_address, bit, value = self.stuck
        if address == stuck_address:
            word = (word & ~(1 << bit)) | (value << bit)
        super().__setitem__(address, word)


@pytest.mark.parametrize("bit", [0, 31, 32, 63])
@pytest.mark.parametrize("value", [0, 1])
def test_march_finds_stuck_cell(bit, value):
    assert 5 in model.march_bank(StuckBank(8, 5, bit, value))


@pytest.mark.parametrize("layout, bank_fail", [("512x64", 0xFF), ("1024x64", 0x0F)])
@pytest.mark.parametrize("check", [False, True])
def test_memtest_runs(layout, bank_fail, check):
    engine = idle_engine(layout)
    start(engine, check)
    assert engine.read(model.MEMTEST) == 0x04 | (0x02 if check else 0)
    engine.apply(model.Cycles(model.MEMTEST_CYCLES))
    # a read on the ending edge still sees BUSY, and a START there is refused
    assert engine.read(model.MEMTEST) & 0x0C == 0x04
    start(engine)
    engine.apply(model.Cycles(1))
    expected = (bank_fail << 8) | 0x10 | 0x02 if check else 0
    assert engine.read(model.MEMTEST) == expected | 0x08 | 0x20
    assert engine.memory == model.memtest_image(*model.LAYOUTS[layout])


@pytest.mark.parametrize("reason", ["enable", "snapshot", "core_reset", "busy", "scan_mode"])
def test_memtest_refused(reason):
    engine = idle_engine()
    start(engine, check=True)
    engine.apply(model.Cycles(model.MEMTEST_CYCLES + 1))
    before = engine.read(model.MEMTEST)
    if reason == "enable":
        engine.apply(model.Write(model.CTRL, 0x1))
    elif reason == "snapshot":
        engine.snapshot_held = True
    elif reason == "core_reset":
        engine.core_in_reset = True
    elif reason == "scan_mode":
        engine.scan_mode = True
    else:
        start(engine)
        before = engine.read(model.MEMTEST)
    start(engine)
    assert engine.read(model.MEMTEST) == before | 0x20


def test_memtest_writes_without_start():
    engine = idle_engine()
    engine.apply(model.Write(model.MEMTEST, 0xFFFFFFFF, 0xE))
    engine.apply(model.Write(model.MEMTEST, 0xFFFFFFFE))
    assert engine.read(model.MEMTEST) == 0
    assert model.DoradoModel(1).read(model.MEMTEST) == 0


def test_memtest_closes_intake_and_restarts_zone():
    engine = idle_engine()
    engine.apply(zone_write(0, 7))
    engine.apply(model.Write(model.CTRL, 0x2))
    engine.apply(model.Write(model.CTRL, 0x1))
    model.run(tags(full_tags()) * 2, compute=False, model=engine)
    engine.apply(model.Write(model.CTRL, 0x0))
    assert engine.zone == 1

    # ENABLE rising in the test arms a restart, and so does the opening of intake when the test ends
    start(engine)
    engine.apply(model.Write(model.CTRL, 0x1))
    assert engine.read(model.CTRL) == 1 and engine.read(model.MEMTEST) == 0x04
    engine.restart_armed = False
    engine.apply(model.Cycles(model.MEMTEST_CYCLES + 1))
    assert engine.restart_armed
    with pytest.raises(model.IntakeClosed):
        engine.apply(tags([(0, 0)])[0])
    engine.apply(model.Cycles(1))
    assert [s.zone for s in model.run(tags(full_tags()) * 2, compute=False, model=engine)] == [0, 1]


def test_memtest_resets():
    engine = idle_engine()
    start(engine, check=True)
    engine.apply(model.Cycles(1000))
    start(engine)
    engine.apply(model.AxiReset())
    assert engine.read(model.MEMTEST) == 0x06
    start(engine)
    engine.apply(model.CoreReset())
    assert engine.read(model.MEMTEST) == 0x20
    assert engine.memory is None
    engine.apply(model.Cycles(model.MEMTEST_CYCLES))
    assert engine.read(model.MEMTEST) == 0x20
    start(engine)
    assert engine.read(model.MEMTEST) == 0x04
