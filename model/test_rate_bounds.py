import unittest

import rate_bounds


class RateBoundsTest(unittest.TestCase):
    def test_figures_by_phase(self):
        tracking = rate_bounds.TRACKING_BURST
        updates = [(0, 0), (1, 500), (1, -300), (tracking - 1, 1200), (tracking, 1000), (tracking + 1, 900)]
        self.assertEqual(rate_bounds.figures(updates, 1000),
                         dict(step_acquisition=1500, excursion_acquisition=300,
                              step_tracking=200, excursion_tracking=100))

    def test_excursion_beyond_span(self):
        updates = [(0, -20000), (1, -45000), (2, -41000)]
        self.assertEqual(rate_bounds.figures(updates, -40000)["excursion_acquisition"], 5000)
        self.assertEqual(rate_bounds.figures(updates, 0)["excursion_acquisition"], 45000)

    def test_bounds_follow_worst_seen(self):
        for name, (value, _) in rate_bounds.WORST_CASES.items():
            self.assertEqual(rate_bounds.BOUNDS[name], rate_bounds.bound_for(value), name)

    def test_worst_cases_within_bounds(self):
        for name, (_, case) in rate_bounds.WORST_CASES.items():
            result = rate_bounds.case_figures(case)
            for figure, bound in rate_bounds.BOUNDS.items():
                self.assertLessEqual(result[figure], bound, f"{figure}, worst case of {name}")


if __name__ == "__main__":
    unittest.main()
