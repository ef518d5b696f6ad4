# GRADES
# The 130 MHz grade's final layout against the 115 MHz grade's where the chip sees it: die, pins, macros, supply
# grid, clock roots, spare cells and scan chains (scripts/compare_grades.py). Both grades must be built first:
# make final; make final GRADE=130.
GRADES_BASE ?= build/flow
GRADES_130 ?= build/flow130

.PHONY: compare-grades test-compare-grades

compare-grades:
	@for file in $(GRADES_BASE)/final/mci.def $(GRADES_130)/final/mci.def $(GRADES_BASE)/scan_chains.txt \
	  $(GRADES_130)/scan_chains.txt; do \
	  test -f $$file || { echo "compare grades: $$file is missing; build both grades first" >&2; exit 2; }; done
	python3 scripts/compare_grades.py --base $(GRADES_BASE)/final/mci.def --grade $(GRADES_130)/final/mci.def \
	  --base-chains $(GRADES_BASE)/scan_chains.txt --grade-chains $(GRADES_130)/scan_chains.txt \
	  > $(GRADES_130)/compare_grades.txt || { cat $(GRADES_130)/compare_grades.txt; exit 1; }
	@cat $(GRADES_130)/compare_grades.txt

test-compare-grades:
	bash tests/test_compare_grades.sh build/tests/compare_grades
