RTL freeze
==========

The RTL is frozen at commit b931cde. No logic under ``rtl/`` has changed since, and the runs of records 03 and 04 were made from it. At the freeze every testbench run passed on the RTL, coverage was 100% of lines and branches, 28 of 30 mutants over all modules and 15 of 20 in control logic were caught, and the routed layout met setup and hold in both modes at both corners.

One check stood against the RTL at the freeze. Gate-level simulation fails from one of three random start states (record 03). If its cause lies in the RTL, that failing run is the reason for the change, and the change is recorded here with the runs that confirm it.

The assertions were changed after the freeze, because they fired from random starts in Verilator before the synchronizers had carried the power-up reset. Each is now armed by the first reset of its module (Tomah-ME verification, section RTL assertions). The synthesized netlist is identical to the one before the change, at 50,467 cells, and every run passes from zeros, in four states and from random starts.
