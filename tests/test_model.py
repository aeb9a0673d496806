# Reference model self-test

import pathlib
import sys
import traceback

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import ax_model as ax  # noqa: E402

HOST_PORT = 8
HOST = 0x500605B000000001
UNKNOWN = 0x5000CCA000000099


def drive(n):
    return 0x5000C50000000010 + n


def shelf(**settings):
    """Eight drives on narrow ports 0 to 7 and a four-wide host port."""
    model = ax.Expander(**settings)
    model.port_map = list(range(8)) + [HOST_PORT] * 4
    for n in range(8):
        model.attached[n] = drive(n)
        model.attached_valid[n] = True
    model.route_enable = True
    model.subtractive_enable = True
    model.subtractive_port = HOST_PORT
    return model


def opening(source, destination, **fields):
    return ax.OpenFrame(destination=destination, source=source, **fields)


def last(model, phy):
    return model.responses[phy][-1] if model.responses[phy] else None


def connect(model, source_phy, source, destination_phy, destination, **fields):
    model.open(source_phy, opening(source, destination, **fields))
    assert last(model, source_phy) == ax.RESP_ARB_WON
    model.event(destination_phy, ax.EVENT_ACCEPT)
    assert last(model, source_phy) == ax.RESP_OPEN_ACCEPT


# Route lookup

def test_attached_address_wins_over_table():
    model = shelf()
    model.add_route(drive(3), port=5, way=0)
    model.open(8, opening(HOST, drive(3)))
    assert model.responses[8] == [ax.RESP_ARB_WON]
    assert len(model.forwarded[3]) == 1


def test_lowest_way_wins_and_miss_goes_subtractive():
    model = shelf()
    expander_address = 0x5000C5AA00000042
    model.add_route(expander_address, port=6, way=4)
    model.add_route(expander_address, port=5, way=2)
    assert model.route(0, opening(drive(0), expander_address)) == (None, 5)
    assert model.route(0, opening(drive(0), UNKNOWN)) == (None, HOST_PORT)
    model.route_enable = False
    assert model.route(0, opening(drive(0), expander_address)) == (None, HOST_PORT)


def test_table_write_through_registers():
    model = shelf()
    address = 0x5000C5AA00000142
    entry = (address >> 8) | 1 << 56 | 6 << 57
    assert model.write(ax.REG_TABLE_DATA_LO, entry & 0xFFFFFFFF)
    assert model.write(ax.REG_TABLE_DATA_HI, entry >> 32)
    assert model.write(ax.REG_TABLE_CMD, 3 << 8 | 0x42)
    assert model.route(0, opening(drive(0), address)) == (None, 6)
    assert not model.write(ax.REG_TABLE_CMD, 8 << 8 | 0x42)
    assert model.read(ax.REG_ID) == ax.ID_VALUE
    assert model.read(ax.REG_ROUTE_CTRL) == 0x83
    assert model.read(ax.REG_ATTACHED + 8 * 3 + 4) == drive(3) >> 32
    assert model.read(ax.REG_TABLE_CMD) is None


def test_attached_write_against_a_lookup():
    model = shelf()
    replacement = 0x5000C50000A00013
    moving = [(ax.REG_ATTACHED + 8 * 3, replacement & 0xFFFFFFFF),
              (ax.REG_ATTACHED + 8 * 3 + 4, replacement >> 32)]
    assert model.route_during_writes(8, opening(HOST, replacement), moving) == {
        (ax.RESP_REJECT_NO_DESTINATION, None), (None, 3)}
    assert model.route_during_writes(8, opening(HOST, drive(3)), moving) == {
        (None, 3), (ax.RESP_REJECT_NO_DESTINATION, None)}
    assert model.route(8, opening(HOST, drive(3))) == (None, 3)
    for offset, value in moving:
        model.write(offset, value)
    assert model.route(8, opening(HOST, replacement)) == (None, 3)


def test_half_written_address_is_kept_out_by_the_valid_bit():
    model = shelf()
    changed = 0x5000C5AA00000042
    half = drive(4) & ~0xFFFFFFFF | changed & 0xFFFFFFFF
    model.attached[6] = half
    writes = [(ax.REG_ATTACHED + 8 * 4, changed & 0xFFFFFFFF),
              (ax.REG_ATTACHED + 8 * 4 + 4, changed >> 32)]
    assert model.route_during_writes(0, opening(drive(0), half), writes) == {(None, 6), (None, 4)}
    valid = sum(1 << n for n in range(8))
    guarded = ([(ax.REG_ATTACHED_VALID, valid & ~(1 << 4))] + writes
               + [(ax.REG_ATTACHED_VALID, valid)])
    assert model.route_during_writes(0, opening(drive(0), half), guarded) == {(None, 6)}


def test_dwords_after_a_break_or_reject():
    assert [ax.fates_after_stop(n) for n in range(4)] == [{"delivered", "discarded"}] * 3 + [{"discarded"}]
    assert ax.fates_after_stop(40) == {"discarded"}
    model = shelf()
    connect(model, 8, HOST, 2, drive(2))
    model.dword(2, 0x11)
    model.event(8, ax.EVENT_BREAK)
    model.dword(2, 0x22)
    assert model.dwords[8] == [0x11]
    assert "discarded" in ax.fates_after_stop(0)
    model.open(9, opening(HOST, drive(4)))
    model.dword(9, 0x33)
    model.event(4, ax.EVENT_REJECT)
    model.dword(9, 0x44)
    assert model.dwords[4] == [0x33]
    assert model.responses[9] == [ax.RESP_ARB_WON, ax.RESP_OPEN_REJECT]


def test_r8_rejects_for_the_source_port():
    model = shelf()
    model.open(8, opening(HOST, UNKNOWN))
    assert model.responses[8] == [ax.RESP_REJECT_NO_DESTINATION]
    model.open(3, opening(drive(3), drive(3)))
    assert model.responses[3] == [ax.RESP_REJECT_BAD_DESTINATION]


def test_verdict_order():
    model = shelf()
    model.subtractive_enable = False
    assert model.route(0, opening(drive(0), UNKNOWN))[0] == ax.RESP_REJECT_NO_DESTINATION
    model.link_ready[5] = False
    assert model.route(0, opening(drive(0), drive(5)))[0] == ax.RESP_REJECT_NO_DESTINATION
    assert model.route(0, opening(drive(0), drive(4), rate=0xA))[0] == ax.RESP_REJECT_RATE
    model.link_rate_3g[4] = False
    assert model.route(0, opening(drive(0), drive(4)))[0] == ax.RESP_REJECT_RATE
    assert model.route(0, opening(drive(0), drive(4), rate=ax.RATE_1G5)) == (None, 4)
    assert model.route(4, opening(drive(4), drive(4), rate=0xA))[0] == ax.RESP_REJECT_BAD_DESTINATION


def test_waiting_request_is_judged_again_when_its_port_changes():
    cases = [(ax.RATE_3G, False, True, [ax.RESP_REJECT_NO_DESTINATION]),
             (ax.RATE_3G, True, False, [ax.RESP_REJECT_RATE]),
             (ax.RATE_1G5, True, False, [ax.RESP_ARB_WON])]
    for rate, ready, rate_3g, expected in cases:
        model = shelf()
        connect(model, 6, drive(6), 5, drive(5))
        model.open(0, opening(drive(0), drive(5), rate=rate))
        assert model.phys[0].state == "waiting"

        # Change phy 5 before its pathway ends, because the model grants a freed phy at once
        model.event(5, ax.EVENT_CLOSE)
        model.set_link(5, ready, rate_3g)
        model.event(6, ax.EVENT_CLOSE)
        assert model.responses[0] == expected, (rate, ready, rate_3g, model.responses[0])
        assert len(model.forwarded[5]) == (2 if expected == [ax.RESP_ARB_WON] else 1)


# Arbitration

def test_r9_idle_phy_must_carry_the_rate():
    model = shelf()
    model.link_rate_3g[10] = False
    for n, phy in enumerate((8, 9, 11)):
        connect(model, n, drive(n), phy, HOST)
    model.open(5, opening(drive(5), HOST))
    assert model.responses[5] == []
    assert model.forwarded[10] == []
    model.open(3, opening(drive(3), HOST, rate=ax.RATE_1G5))
    assert model.responses[3] == [ax.RESP_ARB_WON]
    assert len(model.forwarded[10]) == 1
    assert model.paced(3) and not model.paced(10)
    model.event(9, ax.EVENT_BREAK)
    assert model.responses[5] == [ax.RESP_ARB_WON]
    assert len(model.forwarded[9]) == 2
    model.link_rate_3g[8:12] = [False] * 4
    model.open(6, opening(drive(6), HOST))
    assert model.responses[6] == [ax.RESP_REJECT_RATE]


def test_slow_mode_takes_every_phy_as_1g5():
    model = shelf()
    model.link_rate_3g[4] = False
    connect(model, 3, drive(3), 4, drive(4), rate=ax.RATE_1G5)
    assert model.paced(3) and not model.paced(4)
    model.set_mode(True)
    assert not model.paced(3) and not model.paced(4)

    # A 3.0 Gbps OPEN, new or waiting, has no phy fast enough
    model = shelf()
    connect(model, 6, drive(6), 5, drive(5))
    model.open(0, opening(drive(0), drive(5)))
    assert model.phys[0].state == "waiting"
    model.set_mode(True)
    assert model.responses[0] == [ax.RESP_REJECT_RATE]
    model.open(1, opening(drive(1), drive(2)))
    assert model.responses[1] == [ax.RESP_REJECT_RATE]
    model.open(7, opening(drive(7), drive(2), rate=ax.RATE_1G5))
    assert model.responses[7] == [ax.RESP_ARB_WON]
    assert not model.paced(7)


def test_r10_equal_hosts_tie_on_phy_number():
    model = shelf()
    model.open_together([(9, opening(HOST, drive(3))), (8, opening(HOST, drive(3)))])
    assert model.responses[8] == [ax.RESP_ARB_WON]
    assert model.responses[9] == []
    model.event(3, ax.EVENT_REJECT)
    assert model.responses[8] == [ax.RESP_ARB_WON, ax.RESP_OPEN_REJECT]
    assert model.responses[9] == [ax.RESP_ARB_WON]


def test_awt_then_source_address():
    model = shelf()
    connect(model, 8, HOST, 5, drive(5))
    model.open(0, opening(drive(0), drive(5), awt=3))
    model.advance(2)
    model.open_together([(1, opening(drive(1), drive(5), awt=4)),
                         (2, opening(drive(2), drive(5), awt=5))])
    model.event(5, ax.EVENT_BREAK)
    assert model.responses[2] == [ax.RESP_ARB_WON]
    model.event(5, ax.EVENT_REJECT)
    assert model.responses[0] == [ax.RESP_ARB_WON]
    model.event(5, ax.EVENT_REJECT)
    assert model.responses[1] == [ax.RESP_ARB_WON]


def test_forwarded_open_carries_current_awt():
    model = shelf()
    connect(model, 8, HOST, 6, drive(6))
    frame = opening(drive(1), drive(6), awt=0x20, tag=0x0042)
    model.open(1, frame)
    model.advance(5)
    model.event(6, ax.EVENT_BREAK)
    sent = model.forwarded[6][-1]
    assert ax.parse_body(sent).awt == 0x25
    assert sent[:22] == frame.body()[:22] and sent[24:] == frame.body()[24:]
    assert ax.body_dwords(sent)[0] >> 24 == sent[0]


def test_mixed_rates_each_take_the_lowest_usable_phy():
    for first, second in ((9, 8), (8, 9)):
        model = shelf()
        model.link_rate_3g[9] = model.link_rate_3g[10] = False
        for phy in range(8, 12):
            rate = ax.RATE_1G5 if phy in (9, 10) else ax.RATE_3G
            connect(model, phy, HOST, phy - 4, drive(phy - 4), rate=rate)
        model.open(0, opening(drive(0), HOST, awt=0x0200))
        model.open(1, opening(drive(1), HOST, rate=ax.RATE_1G5, awt=0x0010))
        assert model.phys[0].state == model.phys[1].state == "waiting"

        model.event(first, ax.EVENT_BREAK)
        model.event(second, ax.EVENT_BREAK)
        assert model.responses[0] == [ax.RESP_ARB_WON] and model.phys[0].partner == 8, (first, second)
        assert model.responses[1] == [ax.RESP_ARB_WON] and model.phys[1].partner == 9, (first, second)
        assert ax.parse_body(model.forwarded[8][-1]).source == drive(0)
        assert ax.parse_body(model.forwarded[9][-1]).source == drive(1)


# Collisions and responses

def test_collision_backoff_and_arbitration_lost():
    model = shelf()
    model.open(0, opening(drive(0), drive(1)))
    model.open(1, opening(drive(1), drive(0)))
    assert model.responses[0] == [ax.RESP_ARB_WON, ax.RESP_BACKOFF_REVERSE_PATH]
    assert model.responses[1] == [ax.RESP_CLOSED, ax.RESP_ARB_WON]
    assert model.phys[0].state == "destination"
    model.open(2, opening(drive(2), drive(0)))
    model.open(0, opening(drive(0), drive(2)))
    assert model.responses[0][-1] == ax.RESP_ARB_LOST


def test_backoff_retry_when_the_winner_goes_elsewhere():
    model = shelf()
    model.open(0, opening(drive(0), drive(1)))
    model.open(1, opening(drive(1), drive(7)))
    assert model.responses[0] == [ax.RESP_ARB_WON, ax.RESP_BACKOFF_RETRY]


def test_collision_compares_the_awt_that_k_carries():
    for carried, won in ((0x24, False), (0x25, True)):
        model = shelf()
        connect(model, 8, HOST, 6, drive(6))
        model.open(1, opening(drive(1), drive(6), awt=0x20))
        model.advance(5)
        model.event(6, ax.EVENT_BREAK)
        assert ax.parse_body(model.forwarded[6][-1]).awt == 0x25

        # Leave i unanswered, so that an AWT that kept counting would change the verdict
        model.advance(10)
        model.open(6, opening(drive(6), drive(3), awt=carried))
        if won:
            assert model.responses[1] == [ax.RESP_ARB_WON, ax.RESP_BACKOFF_RETRY]
            assert model.responses[6][-2:] == [ax.RESP_CLOSED, ax.RESP_ARB_WON]
        else:
            assert model.responses[1] == [ax.RESP_ARB_WON]
            assert model.responses[6][-1] == ax.RESP_ARB_LOST
            assert model.phys[6].state == "destination"


def test_destination_dword_counts_as_accept():
    model = shelf()
    model.open(8, opening(HOST, drive(2)))
    model.dword(2, 0x55)
    assert model.responses[8] == [ax.RESP_ARB_WON, ax.RESP_OPEN_ACCEPT]
    assert model.dwords[8] == [0x55]

    model.event(2, ax.EVENT_ACCEPT)
    model.dword(2, 0x66)
    assert model.responses[8] == [ax.RESP_ARB_WON, ax.RESP_OPEN_ACCEPT]
    assert model.dwords[8] == [0x55, 0x66]
    try:
        model.event(2, ax.EVENT_REJECT)
    except ValueError:
        pass
    else:
        raise AssertionError("REJECT after a destination dword was taken")

    model.event(2, ax.EVENT_CLOSE)
    model.event(8, ax.EVENT_CLOSE)
    assert model.responses[8] == [ax.RESP_ARB_WON, ax.RESP_OPEN_ACCEPT, ax.RESP_CLOSED]
    assert model.responses[2] == [ax.RESP_CLOSED]


def test_exactly_one_terminating_response():
    model = shelf()
    terminating = {ax.RESP_ARB_LOST, ax.RESP_REJECT_NO_DESTINATION, ax.RESP_REJECT_BAD_DESTINATION,
                   ax.RESP_REJECT_RATE, ax.RESP_REJECT_PATHWAY_BLOCKED, ax.RESP_BACKOFF_RETRY,
                   ax.RESP_BACKOFF_REVERSE_PATH, ax.RESP_OPEN_REJECT, ax.RESP_CLOSED,
                   ax.RESP_ABORTED}
    connect(model, 8, HOST, 2, drive(2))
    model.dword(2, 0x12345678)
    model.event(2, ax.EVENT_CLOSE)
    model.dword(7, 0x1)
    model.event(8, ax.EVENT_CLOSE)
    assert model.dwords[8] == [0x12345678] and model.dwords[2] == []
    assert model.responses[8] == [ax.RESP_ARB_WON, ax.RESP_OPEN_ACCEPT, ax.RESP_CLOSED]
    assert model.responses[2] == [ax.RESP_CLOSED]
    model.open(9, opening(HOST, drive(4)))
    model.event(4, ax.EVENT_REJECT)
    model.open(10, opening(HOST, drive(5)))
    model.fabric_reset()
    for phy in (8, 9, 10):
        assert sum(code in terminating for code in model.responses[phy]) == 1
    assert model.responses[10] == [ax.RESP_ARB_WON, ax.RESP_ABORTED]


# Pathway blockage

def test_r6_blockage_across_two_expanders():
    model = shelf()
    model.open(0, opening(drive(0), HOST))
    model.open(1, opening(drive(1), HOST))
    assert len(model.forwarded[8]) == 1 and len(model.forwarded[9]) == 1
    model.open_together([(10, opening(HOST, drive(0))), (11, opening(HOST, drive(1)))])
    model.advance(model.ppt_us - 1)
    assert model.responses[10] == [] and model.responses[11] == []
    model.advance(1)
    assert model.responses[11] == [ax.RESP_REJECT_PATHWAY_BLOCKED]
    assert model.responses[10] == [ax.RESP_REJECT_PATHWAY_BLOCKED]


def test_r6_matrix_points_back_at_the_host_port():
    model = shelf()
    model.open(0, opening(drive(0), HOST))
    model.open(10, opening(HOST, drive(0)))
    model.now += model.ppt_us
    matrix = model.wait_for_matrix()
    assert matrix[10][0] and matrix[0][10]
    assert sum(map(sum, matrix)) == 2


def test_healthy_case_is_not_rejected_before_the_timeout():
    model = shelf()
    model.open(0, opening(drive(0), HOST))
    assert len(model.forwarded[8]) == 1
    model.open(9, opening(HOST, drive(0)))
    model.advance(model.ppt_us - 1)
    model.event(8, ax.EVENT_ACCEPT)
    model.advance(20)
    assert model.responses[9] == []
    model.event(8, ax.EVENT_CLOSE)
    model.event(0, ax.EVENT_CLOSE)
    assert model.responses[9] == [ax.RESP_ARB_WON]


def test_requests_waiting_on_each_other_are_broken():
    for mutual in (True, False):
        model = shelf(mutual_edges=mutual)
        model.open_together([(0, opening(drive(0), drive(1))), (1, opening(drive(1), drive(0)))])
        model.advance(model.ppt_us + 2)
        if mutual:
            assert model.responses[0] == [ax.RESP_REJECT_PATHWAY_BLOCKED]
            assert model.responses[1] == [ax.RESP_ARB_WON]
        else:
            assert ax.RESP_REJECT_PATHWAY_BLOCKED not in model.responses[0] + model.responses[1]


# Broadcasts

def test_r13_broadcast_leaves_the_source_port_out():
    model = shelf()
    model.broadcast(8, 1)
    model.broadcast(9, 1)
    assert model.take_broadcasts() == {n: [1] for n in range(8)}
    model.link_ready[5] = False
    model.broadcast(3, 2)
    sent = model.take_broadcasts()
    assert sorted(sent) == [n for n in range(12) if n not in (3, 5)]


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"test_model: {name} ok", flush=True)
        except Exception:
            failed += 1
            print(f"test_model: {name} FAILED", flush=True)
            traceback.print_exc()
    print(f"test_model: {len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
