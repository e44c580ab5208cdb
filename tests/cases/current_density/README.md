# Current-density samples

The CSV files have the layout that `analyze_power_grid -enable_em -em_outfile`
writes, one segment or cut connection a line with its current in amperes.
They were written by hand, because that layout has no comment lines. The
widths and cut counts come from `shapes.txt`, which stands in for the
database.

`good/` holds a VDD and a VSS file that pass at 1.25 times their currents.
In `bad/VDD.current.csv` the Metal1 rail segment carries 0.26 mA, which is
0.74 mA/um at that load, 74% of the Metal1 limit, so the check must fail.

    python3 scripts/check_current_density.py tests/cases/current_density/good/*.current.csv \
        --shapes tests/cases/current_density/shapes.txt
    python3 scripts/check_current_density.py tests/cases/current_density/bad/VDD.current.csv \
        --shapes tests/cases/current_density/shapes.txt
