# ECOs

The registered candidate port was made as an ECO on release 1.1's top and released as 1.2, and
release 1.3 kept it. From release 1.4 the port is part of the RTL (specification, Candidate output
registers), its bench runs are part of the top's bench, and the top is laid out with it from the
start. Releases 1.2 and 1.3 are rebuilt with the ECO flow of their own commits (Releases,
introduction). This file will describe the metal-only ECOs on the release 1.4 base.

## Metal-only ECOs on the release 1.4 base

This part is written with release 1.4.
