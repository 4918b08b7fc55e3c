.. ===========================================================================
.. chain_pins.rst    Chain pins of the slice abstract
.. ===========================================================================
.. Generated with: scripts/chain_pin_table.py --list-uneven 'chain_*' build/r13/views/cdeq_slice.lef --output doc/chain_pins.rst

=======================  ===  =====  =====  ========  ===============  ========  =====
Pins                     Dir  Edge   Layer  Width um  First offset um  Pitch um  Count
=======================  ===  =====  =====  ========  ===============  ========  =====
``chain_n_sum_valid``    in   north  M5     0.024     9.996                      1
``chain_n_sum[0:1]``     in   north  M5     0.024     10.380           0.384     2
``chain_n_sum[2:7]``     in   north  M5     0.024     11.532           0.384     6
``chain_n_sum[8:13]``    in   north  M5     0.024     14.220           0.384     6
``chain_n_sum[14:19]``   in   north  M5     0.024     16.908           0.384     6
``chain_n_sum[20:25]``   in   north  M5     0.024     19.596           0.384     6
``chain_n_sum[26:31]``   in   north  M5     0.024     22.284           0.384     6
``chain_n_curv_valid``   out  north  M5     0.024     24.972                     1
``chain_n_curv[0:4]``    out  north  M5     0.024     25.356           0.384     5
``chain_n_curv[5:10]``   out  north  M5     0.024     27.660           0.384     6
``chain_n_curv[11:16]``  out  north  M5     0.024     30.348           0.384     6
``chain_n_curv[17:22]``  out  north  M5     0.024     33.036           0.384     6
``chain_n_curv[23:28]``  out  north  M5     0.024     35.724           0.384     6
``chain_n_curv[29:31]``  out  north  M5     0.024     38.412           0.384     3
``chain_n_count[0:2]``   out  north  M5     0.024     39.564           0.384     3
``chain_n_count[3:8]``   out  north  M5     0.024     41.100           0.384     6
``chain_n_count[9:10]``  out  north  M5     0.024     44.172           0.384     2
``chain_n_commit[0:2]``  out  north  M5     0.024     44.940           0.384     3
``chain_n_commit[3]``    out  north  M5     0.024     46.860                     1
``chain_s_sum_valid``    out  south  M5     0.024     9.996                      1
``chain_s_sum[0:1]``     out  south  M5     0.024     10.380           0.384     2
``chain_s_sum[2:7]``     out  south  M5     0.024     11.532           0.384     6
``chain_s_sum[8:13]``    out  south  M5     0.024     14.220           0.384     6
``chain_s_sum[14:19]``   out  south  M5     0.024     16.908           0.384     6
``chain_s_sum[20:25]``   out  south  M5     0.024     19.596           0.384     6
``chain_s_sum[26:31]``   out  south  M5     0.024     22.284           0.384     6
``chain_s_curv_valid``   in   south  M5     0.024     24.972                     1
``chain_s_curv[0:4]``    in   south  M5     0.024     25.356           0.384     5
``chain_s_curv[5:10]``   in   south  M5     0.024     27.660           0.384     6
``chain_s_curv[11:16]``  in   south  M5     0.024     30.348           0.384     6
``chain_s_curv[17:22]``  in   south  M5     0.024     33.036           0.384     6
``chain_s_curv[23:28]``  in   south  M5     0.024     35.724           0.384     6
``chain_s_curv[29:31]``  in   south  M5     0.024     38.412           0.384     3
``chain_s_count[0:2]``   in   south  M5     0.024     39.564           0.384     3
``chain_s_count[3:8]``   in   south  M5     0.024     41.100           0.384     6
``chain_s_count[9:10]``  in   south  M5     0.024     44.172           0.384     2
``chain_s_commit[0:2]``  in   south  M5     0.024     44.940           0.384     3
``chain_s_commit[3]``    in   south  M5     0.024     46.860                     1
=======================  ===  =====  =====  ========  ===============  ========  =====
