import unittest

from afc_model import SYMBOL_WORDS, Framer


def feed(framer, length, marks=(), gaps=(0,)):
    marks, gaps = set(marks), set(gaps)
    for position in range(length):
        framer.word(position, position in marks, position in gaps)
    return framer.take()


class FramingTest(unittest.TestCase):
    def test_contiguous_stream(self):
        framer = Framer(8)
        symbols = feed(framer, 10 + 3 * SYMBOL_WORDS + 2, marks=[10, 586, 1162])
        self.assertEqual([symbol.fill for symbol in symbols], [True, False, False])
        self.assertEqual(symbols[0].words, list(range(10, 586)))
        self.assertEqual(symbols[0].pre, [(8, True), (9, True)])
        self.assertEqual(symbols[0].post, [(586, True), (587, True)])
        self.assertEqual(symbols[2].post, [(1738, True), (1739, True)])
        self.assertEqual(framer.events, dict(symbol=3, early=0, excess=1, gap=0, drop=0))

    def test_early_mark(self):
        framer = Framer(8)
        symbols = feed(framer, 2000, marks=[10, 586, 800, 1376])
        self.assertEqual([symbol.words[0] for symbol in symbols], [10, 800, 1376])
        self.assertEqual([symbol.fill for symbol in symbols], [True, True, False])
        self.assertEqual(symbols[1].pre, [(798, True), (799, True)])
        self.assertEqual(framer.events["early"], 1)

    def test_excess_words(self):
        framer = Framer(8)
        symbols = feed(framer, 1750, marks=[10, 586, 1171])
        self.assertEqual([symbol.words[0] for symbol in symbols], [10, 586, 1171])
        self.assertEqual([symbol.fill for symbol in symbols], [True, False, True])
        self.assertEqual(symbols[1].post, [(1162, True), (1163, True)])
        self.assertEqual(framer.events["excess"], 2)

    def test_gap_in_symbol(self):
        framer = Framer(8)
        symbols = feed(framer, 2000, marks=[10, 586, 900], gaps=[0, 700, 899])
        self.assertEqual([symbol.words[0] for symbol in symbols], [10, 900])
        self.assertEqual([symbol.fill for symbol in symbols], [True, True])
        self.assertEqual(symbols[1].pre, [(898, False), (899, True)])
        self.assertEqual(framer.events["gap"], 1)

    def test_gap_on_mark_cuts_post_words(self):
        framer = Framer(8)
        symbols = feed(framer, 1200, marks=[10, 586], gaps=[0, 586])
        self.assertEqual(len(symbols), 2)
        self.assertEqual(symbols[0].post, [])
        data, present = symbols[0].burst(2)
        self.assertEqual(present[-2:], [False, False])
        self.assertEqual(symbols[1].pre, [(584, False), (585, False)])
        self.assertTrue(symbols[1].fill)
        self.assertEqual(framer.events["gap"], 1)

    def test_drop_marks_next_fill_only(self):
        framer = Framer(8)
        feed_marks = {10, 586, 1162}
        for position in range(1800):
            framer.word(position, position in feed_marks, position == 0)
            if position == 700:
                framer.drop_current()
        symbols = framer.take()
        self.assertEqual([symbol.words[0] for symbol in symbols], [10, 1162])
        self.assertEqual([symbol.fill for symbol in symbols], [True, True])
        self.assertEqual(framer.events["drop"], 1)

    def test_words_before_first_mark_are_discarded(self):
        framer = Framer(16)
        symbols = feed(framer, 700, marks=[2])
        self.assertEqual(framer.events, dict(symbol=1, early=0, excess=1, gap=0, drop=0))
        self.assertEqual(symbols[0].pre, [(0, False), (0, False), (0, True), (1, True)])
        self.assertEqual(symbols[0].post, [(578, True), (579, True), (580, True), (581, True)])

    def test_stream_end_leaves_post_words_absent(self):
        framer = Framer(8)
        self.assertEqual(feed(framer, 587, marks=[10]), [])
        framer.flush()
        data, present = framer.take()[0].burst(2)
        self.assertEqual(present[-2:], [True, False])
        self.assertEqual(data[-2:], [586, 0])


if __name__ == "__main__":
    unittest.main()
