# Manifest with a wrong checksum
e45d1779764593bdeb2cc64157d95d8d7864c0f7e8417c40faf77e65a8a222e1  tests/cases/eco/views_released/small_block_slow.lib
