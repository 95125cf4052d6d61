Counter-control ECO of the top
==============================

Run eco1-1 applies release 1.2's change to release 1.1's final top database
as an all-layer ECO. This record is under work.
