# Current-density samples

The CSV files have the layout that `analyze_power_grid -enable_em -em_outfile`
writes, one segment or cut connection a line with its current in amperes.
They were written by hand, because that layout has no comment lines. The
widths and cut counts come from `shapes.txt`, which stands in for the
database.

`good/` holds a VDD and a VSS file that pass at 1.25 times their currents.
In `bad/VDD.current.csv` the Metal1 rail segment carries 0.26 mA, which is
0.74 mA/um at that load, 74% of the Metal1 limit, so the check must fail.

`merged/` and `merged_bad/` carry the rail current on a slanted line into
a cell pin's 0.26 um stub, as the grid solver writes a merged node. Such a
line is judged at the 0.44 um rail's width. At 0.15 mA it passes (42.6%,
and 72.1% if it were judged at the stub's width), and at 0.26 mA it must
fail (73.9%). `scripts/run_tests.sh` runs all four.

    python3 scripts/check_current_density.py tests/cases/current_density/good/*.current.csv \
        --shapes tests/cases/current_density/shapes.txt
    python3 scripts/check_current_density.py tests/cases/current_density/bad/VDD.current.csv \
        --shapes tests/cases/current_density/shapes.txt
    python3 scripts/check_current_density.py tests/cases/current_density/merged/VDD.current.csv \
        --shapes tests/cases/current_density/shapes.txt
    python3 scripts/check_current_density.py tests/cases/current_density/merged_bad/VDD.current.csv \
        --shapes tests/cases/current_density/shapes.txt
