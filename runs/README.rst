.. ============================================================================
.. README.rst : table of flow runs
.. ============================================================================

=============
jauja_bc runs
=============

Every flow run that decided something is listed below, with the stage it
reached and its figures. Slack is in ps at SS in the ``func`` mode unless
noted, and area is the tool's own design area, macros included. A record of
each run, with the tool's own lines, the diagnosis and the fix, is in the
file named in the last column.

.. table:: Flow runs

   ======  ==========  ===========  ==========  ==========  =========  ========  =====  ==========  ====================
   Run     Commit      Stage        WNS (ps)    TNS (ns)    Hold (ps)  Overflow  DRC    Area (um2)  Record
   ======  ==========  ===========  ==========  ==========  =========  ========  =====  ==========  ====================
   S1      151aa55     synthesis    -           -           -          -         -      14,923      s1_array_size.rst
   P1      6aa6c18     global       -80.3       -0.35       -          -         -      15,622      p1_p2_placement.rst
                       placement
   P2      48e7bb0     global       -6.4        -0.006      -          -         -      15,614      p1_p2_placement.rst
                       placement
   P2      48e7bb0     detailed     +38.0       0           -          -         -      15,624      p1_p2_placement.rst
                       placement
   P3      d06610b     global       not         not         -          -         -      15,738      p3_power_rtl.rst
                       placement    measured    measured
   ======  ==========  ===========  ==========  ==========  =========  ========  =====  ==========  ====================
