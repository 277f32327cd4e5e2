# Residency model tests

import pytest

from model.residency import Residency
from model.tile import CHAIN, KEY_HI, KEY_LO, MODE


def resident_block(table, session, cipher="aes128"):
    choice = table.block(session, cipher)
    table.drain()
    return choice


def test_new_sessions_spread_by_load():
    table = Residency()
    choices = [table.block(session, "aes128") for session in range(4)]
    assert [(choice.engine, choice.slot, choice.key) for choice in choices] == [(0, 0, True), (1, 0, True),
                                                                               (2, 0, True), (3, 0, True)]


def test_equal_load_puts_every_new_session_on_engine_0():
    table = Residency()
    choices = [resident_block(table, session) for session in range(8)]
    assert [(choice.engine, choice.slot) for choice in choices] == [(0, slot) for slot in range(8)]

    # A ninth session evicts the oldest key of engine 0, not a free slot of engines 1 to 3
    ninth = resident_block(table, 8)
    assert (ninth.engine, ninth.slot, ninth.key) == (0, 0, True)
    assert resident_block(table, 0).key


@pytest.mark.parametrize("chain_keeps, loads", [(True, False), (False, True)])
def test_chain_write(chain_keeps, loads):
    table = Residency(chain_keeps=chain_keeps)
    first = resident_block(table, 5)
    table.context_write(5, CHAIN)
    after = resident_block(table, 5)
    assert first.key and after.key == loads
    assert (after.engine, after.slot) == (first.engine, first.slot)


@pytest.mark.parametrize("kind", [KEY_LO, KEY_HI, MODE])
def test_key_and_mode_writes_clear(kind):
    table = Residency()
    resident_block(table, 5)
    table.context_write(5, kind)
    table.context_write(5, CHAIN)
    assert resident_block(table, 5).key


def test_mode_write_to_a_two_slot_cipher_takes_a_pair():
    table = Residency()
    resident_block(table, 1)
    resident_block(table, 2)
    table.context_write(1, MODE)
    choice = resident_block(table, 1, "tdes")

    # Slot 0 was cleared and is the oldest, so pair 0 is chosen and its odd half evicts session 2
    assert (choice.engine, choice.slot, choice.key) == (0, 0, True)
    assert resident_block(table, 2).key


def test_configuration_load_clears_every_slot():
    table = Residency()
    for session in range(12):
        resident_block(table, session)
    table.configuration_load()
    table.context_write(3, CHAIN)
    assert all(resident_block(table, session).key for session in range(12))


def test_pair_takes_the_least_recently_used_qualifying_slot():
    table = Residency()
    single = resident_block(table, 10)
    assert (single.engine, single.slot) == (0, 0)

    # Slot 1 is the oldest qualifying slot, so its pair is taken over the wholly free pair 1
    pair = resident_block(table, 20, "tdes")
    assert (pair.engine, pair.slot, pair.key) == (0, 0, True)
    again = resident_block(table, 10)
    assert (again.engine, again.slot, again.key) == (0, 2, True)


def test_single_slot_splits_a_pair():
    table = Residency()
    resident_block(table, 20, "tdes")
    for session in range(6):
        resident_block(table, session)
    resident_block(table, 20, "tdes")

    # Six new sessions replace the older keys of slots 2 to 7, and the seventh takes the pair's even slot
    for session in range(6, 13):
        resident_block(table, session)
    assert table.find(20) is None
    assert table.find(12) == (0, 0)
    assert resident_block(table, 13).slot == 1


def test_every_slot_busy():
    table = Residency()
    for session in range(32):
        assert table.block(session, "aes128").key
    assert table.block(40, "aes128") is None
    assert table.block(41, "tdes") is None
    table.drain()
    assert table.block(40, "aes128").key
