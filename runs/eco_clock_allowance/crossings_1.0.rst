.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Direction
     - Kind
     - Check
     - Endpoints
     - Failing
     - Worst slack (ps)
   * - func
     - SS
     - aclk to clk
     - reset
     - setup
     - 37
     - 0
     - 201.40
   * - func
     - SS
     - aclk to clk
     - axi to set store
     - setup
     - 133
     - 0
     - 270.68
   * - func
     - SS
     - aclk to clk
     - axi to set store
     - hold
     - 167
     - 0
     - 6.94
   * - func
     - SS
     - aclk to clk
     - reset
     - hold
     - 3
     - 0
     - 18.86
   * - func
     - SS
     - clk to aclk
     - reset
     - setup
     - 105
     - 0
     - 190.48
   * - func
     - SS
     - clk to aclk
     - scan link
     - setup
     - 3
     - 0
     - 218.76
   * - func
     - SS
     - clk to aclk
     - set store to read data
     - setup
     - 4
     - 0
     - 391.78
   * - func
     - SS
     - clk to aclk
     - set store to read data
     - hold
     - 96
     - 3
     - -6.16
   * - func
     - SS
     - clk to aclk
     - reset
     - hold
     - 13
     - 0
     - 68.88
   * - func
     - SS
     - clk to aclk
     - scan link
     - hold
     - 3
     - 0
     - 390.16
   * - func
     - FF
     - aclk to clk
     - reset
     - setup
     - 42
     - 0
     - 517.09
   * - func
     - FF
     - aclk to clk
     - axi to set store
     - setup
     - 128
     - 0
     - 577.58
   * - func
     - FF
     - aclk to clk
     - axi to set store
     - hold
     - 167
     - 153
     - -61.97
   * - func
     - FF
     - aclk to clk
     - reset
     - hold
     - 3
     - 3
     - -48.81
   * - func
     - FF
     - clk to aclk
     - scan link
     - setup
     - 3
     - 0
     - 255.63
   * - func
     - FF
     - clk to aclk
     - reset
     - setup
     - 105
     - 0
     - 472.24
   * - func
     - FF
     - clk to aclk
     - set store to read data
     - setup
     - 4
     - 0
     - 592.36
   * - func
     - FF
     - clk to aclk
     - set store to read data
     - hold
     - 100
     - 7
     - -30.81
   * - func
     - FF
     - clk to aclk
     - reset
     - hold
     - 9
     - 0
     - 11.04
   * - func
     - FF
     - clk to aclk
     - scan link
     - hold
     - 3
     - 0
     - 398.28
   * - shift
     - SS
     - aclk to clk
     - port
     - setup
     - 3
     - 0
     - 6651.00
   * - shift
     - SS
     - aclk to clk
     - reset
     - setup
     - 37
     - 0
     - 9297.40
   * - shift
     - SS
     - aclk to clk
     - axi to set store
     - setup
     - 133
     - 0
     - 9366.68
   * - shift
     - SS
     - aclk to clk
     - axi to set store
     - hold
     - 167
     - 0
     - 6.94
   * - shift
     - SS
     - aclk to clk
     - reset
     - hold
     - 3
     - 0
     - 18.86
   * - shift
     - SS
     - aclk to clk
     - port
     - hold
     - 3
     - 0
     - 134.61
   * - shift
     - SS
     - clk to aclk
     - scan link
     - setup
     - 3
     - 0
     - 4766.76
   * - shift
     - SS
     - clk to aclk
     - reset
     - setup
     - 105
     - 0
     - 9286.47
   * - shift
     - SS
     - clk to aclk
     - set store to read data
     - setup
     - 4
     - 0
     - 9487.78
   * - shift
     - SS
     - clk to aclk
     - set store to read data
     - hold
     - 96
     - 3
     - -6.16
   * - shift
     - SS
     - clk to aclk
     - reset
     - hold
     - 13
     - 0
     - 68.88
   * - shift
     - SS
     - clk to aclk
     - scan link
     - hold
     - 3
     - 0
     - 4938.16
   * - shift
     - FF
     - aclk to clk
     - port
     - setup
     - 3
     - 0
     - 6774.82
   * - shift
     - FF
     - aclk to clk
     - reset
     - setup
     - 42
     - 0
     - 9613.09
   * - shift
     - FF
     - aclk to clk
     - axi to set store
     - setup
     - 128
     - 0
     - 9673.58
   * - shift
     - FF
     - aclk to clk
     - axi to set store
     - hold
     - 167
     - 153
     - -61.97
   * - shift
     - FF
     - aclk to clk
     - reset
     - hold
     - 3
     - 3
     - -48.81
   * - shift
     - FF
     - aclk to clk
     - port
     - hold
     - 3
     - 0
     - 26.21
   * - shift
     - FF
     - clk to aclk
     - scan link
     - setup
     - 3
     - 0
     - 4803.63
   * - shift
     - FF
     - clk to aclk
     - reset
     - setup
     - 105
     - 0
     - 9568.24
   * - shift
     - FF
     - clk to aclk
     - set store to read data
     - setup
     - 4
     - 0
     - 9688.36
   * - shift
     - FF
     - clk to aclk
     - set store to read data
     - hold
     - 100
     - 7
     - -30.81
   * - shift
     - FF
     - clk to aclk
     - reset
     - hold
     - 9
     - 0
     - 11.04
   * - shift
     - FF
     - clk to aclk
     - scan link
     - hold
     - 3
     - 0
     - 4946.29
