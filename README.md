# ellesmere-dec

Production FPGA image of the four-slice, 800 MS/s, 16-bit digitizer on an LFE5U-85F,
speed grade 7, CABGA554. The image captures four converters over 36 LVDS pairs, corrects
and merges the slices into one 800 MS/s stream, decimates it by a power of two from 8 to
4,096, triggers at full rate, keeps records in SDRAM and streams them over a 32-bit USB
FIFO bridge. The reference manual is in `doc/` (start at `doc/index.rst`).

## Build and test

The test command, which CI runs through `.ci/run`:

    make test

Full-size runs, outside CI:

    make pnr            # place and route at the committed seed
    make pnr-seeds      # the four seeds side by side
    make model          # Murphi models of the record-ring protocol

`build/` holds every output. It may be a link to a cache folder; nothing in it is
committed.

## Status

Work in progress. What is met and what is open is kept in `doc/known_issues.rst`.
