"""Hand-worked cases for the crossbar model and its trace checker."""

import pathlib

import pytest

import xbar_model as model

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# Both resets end at edge 20, so the first stream transfer completes at edge 25
# and a read held across the reset is accepted at edge 28.
HEADER = "reset 20 20\nready 0 ff\nread 0 000\n"


def simulate(body, end=300):
    stimulus = model.parse_stimulus(HEADER + body + f"\nend {end}\n")
    lines = model.XbarModel(stimulus).run()
    return stimulus, lines


def judge(stimulus, lines):
    return model.check(stimulus, model.parse_trace("\n".join(lines)))


def records(lines, kind):
    return [line for line in lines if line.split()[0] == kind]


def replace(lines, old, new):
    assert old in lines, old
    return [new if line == old else line for line in lines]


# registers

def test_register_writes_merge_bytes_and_clamp():
    registers = model.RegisterFile()
    assert registers.values == {"PORT_ENABLE": 0xFF, "GATE_CTRL": 1, "IDLE_THRESHOLD": 0x10}
    assert registers.write(model.ADDR_PORT_ENABLE, 0x1234_56A5, 0xF) == model.OKAY
    assert registers.values["PORT_ENABLE"] == 0xA5
    assert registers.write(model.ADDR_PORT_ENABLE, 0xFFFF_FF00, 0xE) == model.OKAY
    assert registers.values["PORT_ENABLE"] == 0xA5
    assert registers.write(model.ADDR_IDLE_THRESHOLD, 0x2, 0xF) == model.OKAY
    assert registers.values["IDLE_THRESHOLD"] == 4
    assert registers.write(model.ADDR_IDLE_THRESHOLD, 0xABCD_1234, 0x2) == model.OKAY
    assert registers.values["IDLE_THRESHOLD"] == 0x1204
    assert registers.write(model.ADDR_GATE_CTRL, 0xFFFF_FFFE, 0xF) == model.OKAY
    assert registers.values["GATE_CTRL"] == 0


def test_read_only_and_unmapped_writes_fail():
    registers = model.RegisterFile()
    for addr in (model.ADDR_ID, model.ADDR_GATE_STATUS, 0x100, 0x14C, 0x014, 0x800):
        assert registers.write(addr, 0xFFFF_FFFF, 0xF) == model.SLVERR
    assert registers.values == model.RESET_VALUES


def test_address_decode():
    assert model.decode_address(0x001) == ("ID", None)
    assert model.decode_address(0x13C) == ("DROPS", 3)
    assert model.decode_address(0x178) == ("BYPASS", 7)
    assert model.decode_address(0x180) == (None, None)
    assert model.decode_address(0x014) == (None, None)
    assert model.counter_address("PACKETS_OUT", 2) == 0x124
    assert model.id_value(6) == 0x5842_0608


# streams

def test_single_packet_cuts_through_in_six_cycles():
    stimulus, lines = simulate("flit 0 2 7 2000000000000001 ff 0\n"
                               "flit 0 2 7 2000000000000002 ff 0\n"
                               "flit 0 2 3 2000000000000003 0f 1")
    assert records(lines, "IN") == [
        "IN 25 2 2000000000000001 ff 0 7",
        "IN 26 2 2000000000000002 ff 0 7",
        "IN 27 2 2000000000000003 0f 1 3",
    ]
    assert records(lines, "OUT") == [
        "OUT 31 7 2000000000000001 ff 0",
        "OUT 32 7 2000000000000002 ff 0",
        "OUT 33 7 2000000000000003 0f 1",
    ]
    assert "AR 28 000" in lines and "R 30 58420608 0" in lines
    result = judge(stimulus, lines)
    assert result.passed, result.errors
    assert result.stats["flits checked for exact latency"] == 3


def test_late_uncontended_flit_is_reported():
    stimulus, lines = simulate("flit 0 2 7 2000000000000001 ff 1")
    bad = replace(lines, "OUT 31 7 2000000000000001 ff 1", "OUT 32 7 2000000000000001 ff 1")
    result = judge(stimulus, bad)
    assert any("left after 7 cycles, expected 6" in error for error in result.errors), result.errors


def test_round_robin_starts_after_the_last_source():
    # port 4's packet ends at port 6, so ports 1 and 5 arriving together go 5 first
    stimulus, lines = simulate("flit 0 4 6 4000000000000001 ff 1\n"
                               "flit 26 1 6 1000000000000001 ff 1\n"
                               "flit 26 5 6 5000000000000001 ff 1")
    assert records(lines, "OUT") == [
        "OUT 31 6 4000000000000001 ff 1",
        "OUT 32 6 5000000000000001 ff 1",
        "OUT 33 6 1000000000000001 ff 1",
    ]
    assert judge(stimulus, lines).passed

    swapped = replace(lines, "OUT 32 6 5000000000000001 ff 1", "OUT 32 6 1000000000000001 ff 1")
    swapped = replace(swapped, "OUT 33 6 1000000000000001 ff 1", "OUT 33 6 5000000000000001 ff 1")
    result = judge(stimulus, swapped)
    assert any("round-robin after port 4 chose port 1 over port 5" in error for error in result.errors), result.errors


def test_credit_stall_holds_depth_plus_flits_in_flight():
    # with port 2 stalled, port 0 fills six buffer entries, two skid entries and
    # the five places of its own ingress, then stops accepting
    flits = "\n".join(f"flit 0 0 2 {index + 1:016x} ff {int(index % 5 == 4)}" for index in range(30))
    stimulus, lines = simulate("ready 30 fb\nready 100 ff\n" + flits)
    taken = [int(line.split()[1]) for line in records(lines, "IN")]
    assert taken[:13] == list(range(25, 38))
    assert taken[13] >= 100
    result = judge(stimulus, lines)
    assert result.passed, result.errors


def test_stalled_egress_must_hold_its_flit():
    stimulus, lines = simulate("ready 30 f7\nready 40 ff\nflit 0 0 3 0000000000000001 ff 0\n"
                               "flit 0 0 3 0000000000000002 ff 1")
    assert "OW 31 3 0000000000000001 ff 0" in lines
    assert judge(stimulus, lines).passed
    changed = replace(lines, "OW 32 3 0000000000000001 ff 0", "OW 32 3 0000000000000001 0f 0")
    result = judge(stimulus, changed)
    assert any("changed after edge 31" in error for error in result.errors), result.errors


def test_gated_port_accepts_one_edge_late():
    # port 3 has been idle far longer than the 16-cycle threshold when its flit arrives
    stimulus, lines = simulate("flit 100 3 1 3000000000000001 ff 1")
    assert records(lines, "IN") == ["IN 101 3 3000000000000001 ff 1 1"]
    assert records(lines, "OUT") == ["OUT 107 1 3000000000000001 ff 1"]
    assert judge(stimulus, lines).passed
    late = replace(lines, "IN 101 3 3000000000000001 ff 1 1", "IN 102 3 3000000000000001 ff 1 1")
    late = replace(late, "OUT 107 1 3000000000000001 ff 1", "OUT 108 1 3000000000000001 ff 1")
    result = judge(stimulus, late)
    assert any("accepted at 102, expected 101" in error for error in result.errors), result.errors


def test_disabled_port_drops_whole_packets():
    # the write is accepted at edge 28, so packets taken from edge 32 on see port 3 disabled
    body = ("write 0 004 000000f7 f\n"
            "flit 60 0 3 0000000000000001 ff 0\n"
            "flit 60 0 3 0000000000000002 ff 1\n"
            "flit 60 1 4 1000000000000001 ff 1\n"
            "read 150 10c\nread 150 100\nread 150 130\nread 150 004")
    stimulus, lines = simulate(body)
    assert "AW 28 004" in lines and "B 30 0" in lines
    assert [line.split()[2] for line in records(lines, "OUT")] == ["4"]
    reads = [line.split()[2] for line in records(lines, "R")]
    assert reads[1:] == ["00000002", "00000000", "00000000", "000000f7"]
    result = judge(stimulus, lines)
    assert result.passed, result.errors
    assert result.stats["packets dropped"] == 1

    leaked = lines[:-1] + ["OUT 80 3 0000000000000001 ff 0", "OUT 81 3 0000000000000002 ff 1", lines[-1]]
    result = judge(stimulus, leaked)
    assert any("should have been dropped" in error for error in result.errors), result.errors


def test_read_and_write_on_one_edge_reads_the_old_value():
    stimulus, lines = simulate("write 40 004 0000007f f\nread 40 004\nread 60 004")
    assert "AW 42 004" in lines and "AR 42 004" in lines
    assert records(lines, "R")[1:] == ["R 44 000000ff 0", "R 64 0000007f 0"]
    assert judge(stimulus, lines).passed
    wrong = replace(lines, "R 44 000000ff 0", "R 44 0000007f 0")
    result = judge(stimulus, wrong)
    assert any("read of PORT_ENABLE at edge 42" in error for error in result.errors), result.errors


def test_unmapped_read_returns_zero_with_slverr():
    stimulus, lines = simulate("read 40 180\nwrite 40 000 ffffffff f")
    assert "R 44 00000000 2" in lines and "B 44 2" in lines
    assert judge(stimulus, lines).passed
    wrong = replace(lines, "B 44 2", "B 44 0")
    assert not judge(stimulus, wrong).passed


# faults the checker must find

@pytest.fixture(scope="module")
def busy_case():
    body = []
    for port in range(model.PORTS):
        for number in range(4):
            last = number % 2 == 1
            body.append(f"flit 0 {port} {(port + number // 2) % 8} {port:x}00000000000000{number:x} ff {int(last)}")
    body.append("read 200 100")
    body.append("read 200 104")
    return simulate("\n".join(body))


def test_busy_case_passes(busy_case):
    stimulus, lines = busy_case
    result = judge(stimulus, lines)
    assert result.passed, result.errors


def test_changed_flit_is_reported(busy_case):
    stimulus, lines = busy_case
    line = records(lines, "OUT")[5]
    fields = line.split()
    fields[3] = f"{int(fields[3], 16) ^ 1 << 40:016x}"
    result = judge(stimulus, replace(lines, line, " ".join(fields)))
    assert any("was never offered" in error for error in result.errors), result.errors


def test_lost_flit_is_reported(busy_case):
    stimulus, lines = busy_case
    line = records(lines, "OUT")[2]
    result = judge(stimulus, [item for item in lines if item != line])
    assert not result.passed


def test_repeated_flit_is_reported(busy_case):
    stimulus, lines = busy_case
    line = records(lines, "OUT")[0]
    fields = line.split()
    fields[1] = str(int(fields[1]) + 100)
    result = judge(stimulus, lines[:-1] + [" ".join(fields), lines[-1]])
    assert any("left twice" in error for error in result.errors), result.errors


def test_interleaved_packets_are_reported():
    stimulus, lines = simulate("flit 0 0 5 0000000000000001 ff 0\nflit 0 0 5 0000000000000002 ff 1\n"
                               "flit 0 1 5 1000000000000001 ff 0\nflit 0 1 5 1000000000000002 ff 1")
    outs = records(lines, "OUT")
    assert [line.split()[1] for line in outs] == ["31", "32", "33", "34"]
    second, third = outs[1], outs[2]
    swapped = replace(lines, second, third.replace(" 33 ", " 32 "))
    swapped = replace(swapped, third, second.replace(" 32 ", " 33 "))
    result = judge(stimulus, swapped)
    assert any("interleaves" in error for error in result.errors), result.errors


def test_wrong_counter_is_reported(busy_case):
    stimulus, lines = busy_case
    line = records(lines, "R")[-2]
    fields = line.split()
    fields[2] = f"{int(fields[2], 16) + 1:08x}"
    result = judge(stimulus, replace(lines, line, " ".join(fields)))
    assert any("FLITS_OUT[0]" in error for error in result.errors), result.errors


# file formats

def test_stimulus_rejects_unknown_lines_and_repeated_data():
    with pytest.raises(ValueError, match="line 4"):
        model.parse_stimulus(HEADER + "flit 0 9 1 01 ff 1\nend 10\n")
    with pytest.raises(ValueError, match="not unique"):
        model.parse_stimulus(HEADER + "flit 0 1 1 01 ff 1\nflit 0 2 1 01 ff 1\nend 10\n")
    with pytest.raises(ValueError, match="no reset"):
        model.parse_stimulus("end 10\n")


def test_trace_rejects_unknown_lines():
    with pytest.raises(ValueError, match="line 2"):
        model.parse_trace("RESET 20 20\nOUT 31 7 1\n")


def test_missing_end_is_reported():
    stimulus, lines = simulate("flit 0 2 7 2000000000000001 ff 1")
    result = judge(stimulus, lines[:-1])
    assert any("no END" in error for error in result.errors)


# recorded stimuli

@pytest.mark.parametrize("path", sorted(CASES.glob("compare_*.txt")), ids=lambda path: path.stem)
def test_model_trace_passes_checker(path):
    text = path.read_text()
    assert text.startswith("# Generated by model/make_stimulus.py")
    stimulus = model.parse_stimulus(text)
    result = judge(stimulus, model.XbarModel(stimulus).run())
    assert result.passed, result.errors


def test_recorded_stimuli_exist():
    assert sorted(CASES.glob("compare_*.txt")), f"no compare_*.txt in {CASES}"
