import unittest

import afc_model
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

    def test_bounds_from_system(self):
        bounds = rate_bounds.BOUNDS_PPM
        self.assertLessEqual(rate_bounds.interference_db(bounds["excursion_tracking"]), -40.0)
        self.assertLessEqual(bounds["excursion_acquisition"], 0.25 * 40)
        self.assertLessEqual(bounds["step_acquisition"], 40 / 10)
        self.assertLessEqual(bounds["step_tracking"], bounds["excursion_tracking"] / 10)
        self.assertEqual(rate_bounds.BOUNDS["excursion_tracking"], 85899)

    def test_worst_cases_within_bounds(self):
        for name, (value, case) in rate_bounds.WORST_CASES.items():
            result = rate_bounds.case_figures(case)
            self.assertEqual(result[name], value, name)
            for figure, bound in rate_bounds.BOUNDS.items():
                self.assertLessEqual(result[figure], bound, f"{figure}, worst case of {name}")

    def test_short_gate_exceeds_bound(self):
        value, case = rate_bounds.SHORT_GATE_WORST
        self.addCleanup(setattr, afc_model, "SETTLED_BURSTS", afc_model.SETTLED_BURSTS)
        afc_model.SETTLED_BURSTS = rate_bounds.SHORT_GATE["settled_bursts"]
        result = rate_bounds.case_figures(dict(case, rate_gain=rate_bounds.SHORT_GATE["rate_gain"]))
        self.assertEqual(result["excursion_acquisition"], value)
        self.assertGreater(value, rate_bounds.BOUNDS["excursion_acquisition"])


if __name__ == "__main__":
    unittest.main()
