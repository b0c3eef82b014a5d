==================
Koyukuk-TFP: fit
==================

The fit follows the linearized circle fit of the D0 Silicon Track Trigger
(*The DØ Silicon Track Trigger track fit card*, sections 1.1, 1.2 and 2;
*STT track fit summary*, section 2). A track is described by its impact
parameter ``b``, curvature ``kappa`` and direction ``phi0``, and the fit
parameters are obtained as ``p = M . dphi``, where ``dphi`` holds the phi
residuals of the hits against a reference hit and ``M`` is precomputed per
matrix set. Chi-square is ``sum c_i (b - kappa r_i^2 + (phi0 - phi_i) r_i)^2``
with ``c_i`` the inverse square of the hit resolution. The beam spot moves the
impact parameter by ``r_B sin(phi_B - phi0)``.

Every step below is integer arithmetic. The tables absorb the units, so the
block only needs the shifts given here. ``rhu`` and ``sat_n`` are defined in
:doc:`interface`. All table fields are 16 bits, and all but phi_start are
signed.

Hit coordinates
===============

For a hit on layer ``L`` at centroid ``pos`` (13 bits), the coordinate table
address is ``{L[1:0], pos[12:6]}`` (one entry per 16-strip segment) and the
offset in the segment is ``o = pos[5:0]``.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - phi_start
     - phi at the segment start, units of 2 pi / 65536, modulo 2^16
   * - [31:16]
     - slope
     - phi per quarter strip, in phi units / 64
   * - [47:32]
     - r
     - radius, scaled so that ``rhu(dphi * r, 11)`` is a length
   * - [63:48]
     - rsq
     - radius squared, scaled so that ``rhu(kappa * rsq, 11)`` is a length

``phi = (phi_start + rhu(slope * o, 6)) mod 2^16``.

Matrix table
============

Matrix set ``m`` (0 to 31) occupies addresses ``16 m`` to ``16 m + 15``. Each
64-bit word holds four fields, field 0 in bits [15:0] up to field 3 in bits
[63:48].

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Word
     - Fields 0 to 3
   * - 0
     - M4[0][0], M4[0][1], M4[0][2], c0
   * - 1
     - M4[1][0], M4[1][1], M4[1][2], c1
   * - 2
     - M4[2][0], M4[2][1], M4[2][2], c2
   * - 3
     - c3, 0, 0, 0
   * - 4 + 2 x
     - M3x[0][0], M3x[0][1], M3x[1][0], M3x[1][1]
   * - 5 + 2 x
     - M3x[2][0], M3x[2][1], 0, 0
   * - 12 to 15
     - unused

``M4`` is the four-hit matrix and ``M3x`` the three-hit matrix without layer
``x``. Row 0 gives ``b``, row 1 ``kappa`` and row 2 the direction relative to
the reference hit. ``c0`` to ``c3`` are the chi-square weights of the layers.

Parameters
==========

The hits used are the four layers, or the three layers other than the excluded
one. The reference hit is the used hit of the lowest layer. For the other used
hits, in ascending layer order ``k = 0, 1 (, 2)``,
``dphi_k = (phi_k - phi_ref) mod 2^16``, read as a signed 16-bit number. The
reference hit has ``dphi = 0``.

``acc_j = sum_k M[j][k] * dphi_k`` (36-bit accumulator), and

* ``b = sat_16(rhu(acc_0, 10))``
* ``kappa = sat_16(rhu(acc_1, 10))``
* ``phirel = sat_16(rhu(acc_2, 10))``
* ``phi0 = (phi_ref + phirel) mod 2^16``

Chi-square
==========

For every used hit ``i`` (reference included):

* ``e_i = sat_16(phirel - dphi_i)``
* ``res_i = sat_16(b - rhu(kappa * rsq_i, 11) + rhu(e_i * r_i, 11))``
* ``t_i = sat_16(rhu(c_i * res_i, 6))``
* ``q_i = t_i * res_i``

``chi2 = min(65535, max(0, rhu(sum_i q_i, 10)))``. The term of hit ``i`` is
``q_i``. A four-hit fit is refitted without the hit of largest ``q_i`` (the
lowest layer on a tie) when ``chi2 > CHI2_THR``. The refit is never refitted.

Beam spot and output fields
===========================

With the final fit's ``b``, ``kappa``, ``phi0`` and ``chi2``:

* ``a = (phi_B - phi0) mod 2^16``, ``idx = ((a + 128) >> 8) mod 256``
* ``SIN[idx] = floor(16384 sin(2 pi idx / 256) + 0.5)``
* ``bc = sat_16(b + rhu(r_B * SIN[idx], 14))``

The result fields are ``b = sat_13(bc)``, ``kappa = sat_9(rhu(kappa, 1))``,
``phi0 = ((phi0 + 8) >> 4) mod 4096``, ``chi2 = min(63, chi2)``, and
``dedx`` the largest dE/dx code of the hits used in the final fit. A failed
result has all of these zero.

Arithmetic width
================

Every multiplier operand is a 16-bit signed value, and every product fits 32
bits. The 36-bit accumulators never overflow with three or four products.
Differences that can leave 16 bits (``phirel - dphi_i``) are saturated before
they enter a multiplier. The fit of one four-hit road takes 30 products: four
for phi, nine for the parameters, eight for the residuals, eight for the
chi-square terms and one for the beam spot. A three-hit pass takes 20.

Units used by the bench's geometry
==================================

The model's table generator builds the tables from a simple four-layer
geometry. Phi is in units of 2 pi / 65536. Lengths are in units of 2 um, so
that the impact-parameter row of the three-hit matrix without layer 0 stays
within 16 bits, and the impact parameter in the result is in the same unit.
The radius field is ``r * 2 pi / 65536 * 2^11`` and the curvature is in units
of ``2^-29`` per length unit (``2^-30`` per micrometre), so
``rsq = r^2 * 2^-18``. ``c = 2^16 / sigma^2`` with ``sigma`` the hit
resolution in length units. The matrices are the weighted least-squares
solutions for these units, scaled by ``2^10``.
