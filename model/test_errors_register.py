import unittest

from afc_model import ERROR_COUNTS, ErrorsRegister, Framer


def loaded():
    register = ErrorsRegister()
    for byte, name in enumerate(ERROR_COUNTS):
        for _ in range(byte + 1):
            register.cycle({name})
    return register


class ErrorsRegisterTest(unittest.TestCase):
    def test_fields(self):
        self.assertEqual(loaded().read(), 0x04030201)
        self.assertEqual(set(Framer().events) - {"symbol"}, set(ERROR_COUNTS))

    def test_counts_saturate(self):
        register = loaded()
        for _ in range(300):
            register.cycle({"gap"})
        self.assertEqual(register.read(), 0x04FF0201)

    def test_write_of_zero_clears_nothing(self):
        self.assertEqual(loaded().cycle(write=0), 0x04030201)

    def test_early_mark_count_alone(self):
        self.assertEqual(loaded().cycle(write=0x000000FF), 0x04030200)

    def test_each_count_alone(self):
        for byte in range(4):
            with self.subTest(byte=byte):
                register = loaded()
                register.cycle(write=0x80 << (8 * byte))
                self.assertEqual(register.read(), 0x04030201 & ~(0xFF << (8 * byte)))

    def test_all_four(self):
        self.assertEqual(loaded().cycle(write=0x10204080), 0)

    def test_saturated_count(self):
        register = loaded()
        for _ in range(300):
            register.cycle({"early"})
        self.assertEqual(register.read() & 0xFF, 255)
        self.assertEqual(register.cycle(write=0xFF), 0x04030200)

    def test_clear_wins_over_event_in_its_cycle(self):
        register = loaded()
        self.assertEqual(register.cycle({"gap"}, write=0x00FF0000), 0x04000201)
        self.assertEqual(register.cycle({"gap"}), 0x04010201)

    def test_other_counts_count_in_the_clear_cycle(self):
        self.assertEqual(loaded().cycle(set(ERROR_COUNTS), write=0x00FF0000), 0x05000302)

    def test_count_after_clear_is_events_after_its_cycle(self):
        events = range(3, 60, 4)
        for clear in range(64):
            register = ErrorsRegister()
            for cycle in range(64):
                register.cycle({"early"} if cycle in events else (), write=0xFF if cycle == clear else None)
            self.assertEqual(register.read(), sum(1 for event in events if event > clear))


if __name__ == "__main__":
    unittest.main()
