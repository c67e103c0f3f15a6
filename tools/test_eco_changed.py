"""Runs eco_changed.py on small reports made here: one that it must accept and faults that it must refuse."""
import copy
import json
import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_changed.py")
POINTS = ["u_regs.a[0]$_DFFE_PP_:data", "u_regs.a[1]$_DFFE_PP_:data", "u_regs.b$_DFF_P_:data"]


def good_report():
    return {
        "verdict": "INCONCLUSIVE",
        "exit_code": 2,
        "reasons": [{
            "code": "points-left",
            "detail": f"under the pairs that names give, {len(POINTS)} compare points seem to differ and 0 are not decided",
            "objects_count": len(POINTS),
            "objects": [f"differs {point}" for point in POINTS],
        }],
        "comparison": {"differences_truncated": False},
        # a partial diagnosis, as the checker gives on a large design
        "diagnosis": {"failing_found": 1, "undecided": 100, "checked": False,
                      "failing": [{"golden": POINTS[0], "candidate": POINTS[0]}]},
    }


class EcoChanged(unittest.TestCase):
    def run_script(self, report, code=2):
        with tempfile.TemporaryDirectory() as folder:
            report_path = os.path.join(folder, "report.json")
            code_path = os.path.join(folder, "exit_code")
            out_path = os.path.join(folder, "changed.txt")
            with open(report_path, "w") as file:
                json.dump(report, file)
            with open(code_path, "w") as file:
                file.write(f"{code}\n")
            result = subprocess.run([sys.executable, SCRIPT, report_path, code_path, out_path],
                                    capture_output=True, text=True)
            listed = None
            if os.path.exists(out_path):
                with open(out_path) as file:
                    listed = file.read().split()
            return result, listed

    def refused(self, report, says, code=2):
        result, listed = self.run_script(report, code)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn(says, result.stderr)
        self.assertIsNone(listed)

    def test_accepts_the_verdicts_list_with_a_partial_diagnosis(self):
        result, listed = self.run_script(good_report())
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(listed, sorted(point[: -len(":data")] for point in POINTS))

    def test_refuses_another_exit_code(self):
        self.refused(good_report(), "exited 1", code=1)

    def test_refuses_undecided_points(self):
        report = good_report()
        report["reasons"][0]["detail"] = report["reasons"][0]["detail"].replace("0 are not", "2 are not")
        self.refused(report, "2 points are not decided")

    def test_refuses_a_short_list(self):
        report = good_report()
        report["reasons"][0]["objects"].pop()
        self.refused(report, "points differ, the reason counts")

    def test_refuses_a_wrong_count(self):
        report = good_report()
        report["reasons"][0]["objects_count"] = 2
        self.refused(report, "points differ, the reason counts")

    def test_refuses_a_truncated_list(self):
        report = good_report()
        report["comparison"]["differences_truncated"] = True
        self.refused(report, "truncated")

    def test_refuses_an_open_point(self):
        report = good_report()
        report["reasons"][0]["objects"][1] = "open " + POINTS[1]
        self.refused(report, "unparsed point")

    def test_refuses_a_point_that_is_not_a_data_pin(self):
        report = good_report()
        report["reasons"][0]["objects"][2] = "differs ahb_hrdata[0]"
        self.refused(report, "not a register's data pin")

    def test_refuses_a_register_listed_twice(self):
        report = good_report()
        report["reasons"][0]["objects"][1] = "differs " + POINTS[0]
        self.refused(report, "listed twice")

    def test_refuses_a_second_reason(self):
        report = good_report()
        report["reasons"].append({"code": "unmatched-registers", "detail": ""})
        self.refused(report, "only points-left is accepted")

    def test_refuses_a_diagnosed_point_outside_the_list(self):
        report = good_report()
        report["diagnosis"]["failing"].append({"golden": "u_regs.c$_DFF_P_:data", "candidate": "u_regs.c$_DFF_P_:data"})
        self.refused(report, "which the verdict does not list")

    def test_refuses_a_diagnosis_paired_by_behaviour(self):
        report = good_report()
        report["diagnosis"]["failing"][0] = {"golden": POINTS[0], "candidate": POINTS[1]}
        self.refused(report, "not by its own name")

    def test_refuses_an_unparsed_reason(self):
        report = good_report()
        report["reasons"][0]["detail"] = "3 compare points differ"
        self.refused(report, "unparsed reason")


if __name__ == "__main__":
    unittest.main()
