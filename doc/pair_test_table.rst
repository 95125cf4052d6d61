Permutation table
-----------------

The general pair test brings both triangles into a canonical order before the interval check.
The robot permutation is chosen from the signs of the robot distances (dp1, dq1, dr1).
It reorders the robot vertices and can swap q2 and r2 together with their distances.
The obstacle permutation is then chosen from the permuted obstacle distances (DP2, DQ2, DR2).
It reorders the obstacle vertices and can swap the second and third robot vertices.
The rows are tested from the top, and the first row whose condition holds is taken.
A blank sign accepts any value.

.. table:: Robot permutation

   ======  =====  =====  =====  ===============  ===============
   branch  dp1    dq1    dr1    robot order      obstacle order
   ======  =====  =====  =====  ===============  ===============
   R1      > 0    > 0           r1, p1, q1       p2, r2, q2
   R2      > 0           > 0    q1, r1, p1       p2, r2, q2
   R3      > 0                  p1, q1, r1       p2, q2, r2
   R4      < 0    < 0           r1, p1, q1       p2, q2, r2
   R5      < 0           < 0    q1, r1, p1       p2, q2, r2
   R6      < 0                  p1, q1, r1       p2, r2, q2
   R7      = 0    < 0    >= 0   q1, r1, p1       p2, r2, q2
   R8      = 0    < 0    < 0    p1, q1, r1       p2, q2, r2
   R9      = 0    > 0    > 0    p1, q1, r1       p2, r2, q2
   R10     = 0    > 0    <= 0   q1, r1, p1       p2, q2, r2
   R11     = 0    = 0    > 0    r1, p1, q1       p2, q2, r2
   R12     = 0    = 0    < 0    r1, p1, q1       p2, r2, q2
   ======  =====  =====  =====  ===============  ===============

The robot permutation yields (P1, Q1, R1) and (P2, Q2, R2), and the obstacle distances follow their vertices.
The case dp1 = dq1 = dr1 = 0 never reaches the table because it takes the coplanar test.

.. table:: Obstacle permutation

   ======  =====  =====  =====  ===============  ===============
   branch  DP2    DQ2    DR2    robot order      obstacle order
   ======  =====  =====  =====  ===============  ===============
   O1      > 0    > 0           P1, R1, Q1       R2, P2, Q2
   O2      > 0           > 0    P1, R1, Q1       Q2, R2, P2
   O3      > 0                  P1, Q1, R1       P2, Q2, R2
   O4      < 0    < 0           P1, Q1, R1       R2, P2, Q2
   O5      < 0           < 0    P1, Q1, R1       Q2, R2, P2
   O6      < 0                  P1, R1, Q1       P2, Q2, R2
   O7      = 0    < 0    >= 0   P1, R1, Q1       Q2, R2, P2
   O8      = 0    < 0    < 0    P1, Q1, R1       P2, Q2, R2
   O9      = 0    > 0    > 0    P1, R1, Q1       P2, Q2, R2
   O10     = 0    > 0    <= 0   P1, Q1, R1       Q2, R2, P2
   O11     = 0    = 0    > 0    P1, Q1, R1       R2, P2, Q2
   O12     = 0    = 0    < 0    P1, R1, Q1       R2, P2, Q2
   ======  =====  =====  =====  ===============  ===============

The obstacle permutation gives the final order (p1', q1', r1') and (p2', q2', r2').
DP2 = DQ2 = DR2 = 0 cannot occur here, because it implies coplanar triangles.
The interval check then computes two orientation values and reports a hit when both are at most zero.

.. math::

   o_1 = (q_2' - q_1') \cdot \big((p_2' - q_1') \times (p_1' - q_1')\big)

   o_2 = (r_2' - p_1') \cdot \big((p_2' - p_1') \times (r_1' - p_1')\big)

Each of the 144 pairs of branches is reached by the tile vectors with a hit and with a miss.
