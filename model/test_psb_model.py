# ------------------------------------------------------------------------------
# test_psb_model.py : unit checks of the reference model
# ------------------------------------------------------------------------------

import unittest

from model.psb_model import (
    BEAT_MASK, DECERR, DESC_PIM, DESC_WR, MRS, OKAY, PIM, RD, REF, SLVERR, WR,
    Choice, Command, PsbModel, check_beat, config_addr, hbm_addr, initial_beat,
    phy_beat, pkt_descriptor, pkt_fence, pkt_mode, pkt_start, pkt_timing,
    staging_addr,
)


def pattern(count, seed=1):
    return [((i + seed) * 0x9E3779B97F4A7C15_0123456789ABCDEF) & BEAT_MASK for i in range(count)]


# ------------------------------------------------------------------------------
# PHY beat
# ------------------------------------------------------------------------------

class PhyBeatTest(unittest.TestCase):

    def test_lane_layout(self):
        beat = phy_beat(0x01 | 0x0300 << 32)
        self.assertEqual(beat & 0xFFFFFFFF, 0x01)
        self.assertEqual((beat >> 32) & 0xF, 0b0001)
        self.assertEqual((beat >> 36) & 0xFFFFFFFF, 0x0300)
        self.assertEqual((beat >> 68) & 0xF, 0b0000)

    def test_parity_check(self):
        data = pattern(1)[0]
        self.assertEqual(check_beat(phy_beat(data)), (data, True))
        for bit in (0, 35, 287):
            self.assertFalse(check_beat(phy_beat(data) ^ (1 << bit))[1])


# ------------------------------------------------------------------------------
# Address map
# ------------------------------------------------------------------------------

class AddressMapTest(unittest.TestCase):

    def test_staging_slices(self):
        model = PsbModel()
        first, second = pattern(2)
        model.noc_write(staging_addr(2, 7), [first])
        self.assertEqual(model.noc_write(staging_addr(2, 7), [second], [0x0000_0100]), OKAY)
        slice1 = ((1 << 64) - 1) << 64
        self.assertEqual(model.noc_read(staging_addr(2, 7), 0)[0].rdata, second & slice1 | first & ~slice1)

    def test_errors(self):
        model = PsbModel()
        self.assertEqual(model.noc_write(hbm_addr(1, 5), [1]), DECERR)
        self.assertEqual(model.noc_write(1 << 30, [1]), DECERR)
        self.assertEqual(model.noc_write(staging_addr(0, 0), [1], awsize=4), SLVERR)
        self.assertEqual(model.noc_write(config_addr(), [0x77]), SLVERR)
        self.assertEqual([beat.rresp for beat in model.noc_read(1 << 30, 1)], [DECERR, DECERR])
        self.assertTrue(model.noc_read(staging_addr(0, 0), 0)[0].accepts(0x1234, OKAY, True))
        with self.assertRaises(ValueError):
            model.noc_read(hbm_addr(0, 0x7F), 1)

    def test_status_rows(self):
        model = PsbModel(cmdq_depth=20)
        self.assertEqual(model.noc_read(config_addr(9), 0)[0].rdata, 20 | 0x01 << 8)


# ------------------------------------------------------------------------------
# Replay and ordering
# ------------------------------------------------------------------------------

class ReplayTest(unittest.TestCase):

    def setUp(self):
        self.model = PsbModel()
        self.data = pattern(4)
        self.model.noc_write(staging_addr(1, 254), self.data[:2])
        self.model.noc_write(staging_addr(1, 0), self.data[2:])

    def test_write_commands(self):
        model = self.model
        model.noc_write(config_addr(), [pkt_descriptor(0, 1, 254, 4, 0x81, DESC_WR, 0, 0x40, repeat=2), pkt_start(0)])
        expected = [Command(WR, 0x40 + i, 0, phy_beat(self.data[i % 4])) for i in range(8)]
        self.assertEqual(model.phy_commands(0), expected)
        self.assertEqual(model.phy_commands(7), expected)
        self.assertEqual(model.phy_commands(3), [])
        self.assertEqual(model.hbm_memory(7)[0x45], self.data[1])

    def test_fence_gives_new_data(self):
        model = self.model
        address = hbm_addr(3, 0x200)
        old = initial_beat(3, 0x200)
        new = old ^ self.data[0]
        model.noc_write(config_addr(), [pkt_descriptor(2, 1, 254, 1, 0x08, DESC_PIM, 0x05, 0x200), pkt_start(2)])
        free = model.noc_read(address, 0)[0].rdata
        self.assertIsInstance(free, Choice)
        self.assertEqual(free.values, {old, new})

        model.noc_write(config_addr(), [pkt_fence(0x08)])
        self.assertEqual(model.noc_read(address, 0)[0].rdata, new)

    def test_mode_order(self):
        model = self.model
        model.noc_write(config_addr(), [pkt_mode(0x04, 0x3C), pkt_timing(0x04, t_refi=1000)])
        self.assertEqual(model.phy_commands(2), [Command(MRS, 0, 0x3C, 0)])
        self.assertEqual(model.timing(2)["t_refi"], 1000)
        self.assertEqual(model.timing(1)["t_refi"], 3120)

    def test_timing_bound(self):
        model = self.model
        model.noc_write(config_addr(), [pkt_timing(0x01, t_refi=156, t_rfc=46)])
        self.assertEqual(model.timing(0)["t_refi"], 156)
        for t_refi, t_rfc in ((155, 46), (94, 46), (7, 97), (11, 1), (32, 1)):
            self.assertEqual(model.noc_write(config_addr(), [pkt_timing(0xFF, t_refi=t_refi, t_rfc=t_rfc)]), SLVERR)
        self.assertEqual(model.timing(0)["t_refi"], 156)
        self.assertEqual(model.timing(5)["t_rfc"], 280)
        self.assertEqual(model.noc_write(config_addr(), [pkt_timing(0xFF, t_refi=1560), pkt_fence(0x01)]), OKAY)
        self.assertEqual(model.noc_write(config_addr(), [pkt_timing(0xFF, t_refi=623), pkt_fence(0x01)]), SLVERR)
        self.assertEqual(model.timing(3)["t_refi"], 1560)

    def test_read_passing(self):
        model = self.model
        model.noc_write(config_addr(), [pkt_descriptor(0, 1, 254, 3, 0x10, DESC_PIM, 0x01, 0x10), pkt_start(0)])
        model.noc_read(hbm_addr(4, 0x10), 0)
        model.noc_write(config_addr(), [pkt_fence(0x10)])
        model.noc_read(hbm_addr(4, 0x11), 0)
        pims = model.phy_commands(4)[:3]
        first, second = model.phy_commands(4)[3:]
        refresh = Command(REF, 0, 0, 0)

        self.assertEqual(model.check_commands(4, pims + [first, refresh, second]), [])
        self.assertEqual(model.check_commands(4, [first] + pims + [second]), [])
        self.assertNotEqual(model.check_commands(4, [second] + pims + [first]), [])
        self.assertNotEqual(model.check_commands(4, pims[:2] + [first, second, pims[2]]), [])
        self.assertNotEqual(model.check_commands(4, pims[1:] + [first, second]), [])


# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

class ResetTest(unittest.TestCase):

    def test_dfi_reset(self):
        model = PsbModel()
        data = pattern(3)
        model.noc_write(staging_addr(0, 0), data)
        model.noc_write(config_addr(), [pkt_descriptor(0, 0, 0, 3, 0x04, DESC_PIM, 0x00, 0x80), pkt_start(0)])
        read = model.noc_read(hbm_addr(2, 0x300), 0)
        outcome = model.reset_channel(2, "dfi")

        self.assertEqual(outcome.dropped_max, 3)
        self.assertTrue(outcome.reads[0][0].accepts(0, SLVERR, True))
        self.assertTrue(outcome.reads[0][0].accepts(read[0].rdata, OKAY, True))
        self.assertEqual(model.noc_read(hbm_addr(2, 0x300), 0)[0].rresp, SLVERR)
        self.assertEqual(model.hbm_memory(2)[0x81].values, {initial_beat(2, 0x81), data[1]})

        commands = model.phy_commands(2)
        self.assertEqual(model.check_commands(2, commands[:1]), [])
        self.assertNotEqual(model.check_commands(2, commands[1:2]), [])

        model.channel_ready(2)
        self.assertEqual(model.noc_read(hbm_addr(2, 0x300), 0)[0].rresp, OKAY)
        model.noc_write(config_addr(), [pkt_start(0)])
        later = model.phy_commands(2)[4:]
        self.assertEqual(model.check_commands(2, commands[:2] + later), [])
        self.assertNotEqual(model.check_commands(2, commands[:2] + later[1:]), [])
        drops = model.noc_read(config_addr(3), 0)[0].rdata
        self.assertTrue(all(drops.accepts(count) for count in range(4)))
        self.assertFalse(drops.accepts(4))

    def test_core_reset(self):
        model = PsbModel()
        model.noc_write(config_addr(), [pkt_timing(0xFF, t_ccd=4)])
        model.phy_fault(5)
        self.assertEqual(model.noc_read(hbm_addr(5, 1), 0)[0].rresp, SLVERR)
        self.assertEqual(model.noc_read(config_addr(6), 0)[0].rdata, 1 << 16)
        outcome = model.reset_channel(0, "core")
        self.assertTrue(outcome.lost)
        self.assertEqual(model.timing(5)["t_ccd"], 2)
        self.assertEqual(model.noc_read(config_addr(6), 0)[0].rdata, 0)


if __name__ == "__main__":
    unittest.main()
