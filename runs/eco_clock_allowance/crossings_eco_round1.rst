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
     - 42
     - 0
     - 79.32
   * - func
     - SS
     - aclk to clk
     - axi to set store
     - setup
     - 128
     - 0
     - 285.31
   * - func
     - SS
     - aclk to clk
     - axi to set store
     - hold
     - 167
     - 0
     - 125.18
   * - func
     - SS
     - aclk to clk
     - reset
     - hold
     - 3
     - 0
     - 135.41
   * - func
     - SS
     - clk to aclk
     - reset
     - setup
     - 105
     - 0
     - 186.30
   * - func
     - SS
     - clk to aclk
     - scan link
     - setup
     - 3
     - 0
     - 218.06
   * - func
     - SS
     - clk to aclk
     - set store to read data
     - setup
     - 4
     - 0
     - 343.09
   * - func
     - SS
     - clk to aclk
     - set store to read data
     - hold
     - 92
     - 0
     - 61.58
   * - func
     - SS
     - clk to aclk
     - reset
     - hold
     - 17
     - 0
     - 72.66
   * - func
     - SS
     - clk to aclk
     - scan link
     - hold
     - 3
     - 0
     - 392.81
   * - func
     - FF
     - aclk to clk
     - reset
     - setup
     - 42
     - 0
     - 458.97
   * - func
     - FF
     - aclk to clk
     - axi to set store
     - setup
     - 128
     - 0
     - 573.77
   * - func
     - FF
     - aclk to clk
     - axi to set store
     - hold
     - 167
     - 5
     - -2.14
   * - func
     - FF
     - aclk to clk
     - reset
     - hold
     - 3
     - 0
     - 5.03
   * - func
     - FF
     - clk to aclk
     - scan link
     - setup
     - 3
     - 0
     - 254.94
   * - func
     - FF
     - clk to aclk
     - reset
     - setup
     - 105
     - 0
     - 467.30
   * - func
     - FF
     - clk to aclk
     - set store to read data
     - setup
     - 4
     - 0
     - 567.88
   * - func
     - FF
     - clk to aclk
     - set store to read data
     - hold
     - 93
     - 0
     - 1.95
   * - func
     - FF
     - clk to aclk
     - reset
     - hold
     - 16
     - 0
     - 9.55
   * - func
     - FF
     - clk to aclk
     - scan link
     - hold
     - 3
     - 0
     - 401.19
   * - shift
     - SS
     - aclk to clk
     - port
     - setup
     - 3
     - 0
     - 6573.59
   * - shift
     - SS
     - aclk to clk
     - reset
     - setup
     - 42
     - 0
     - 9175.32
   * - shift
     - SS
     - aclk to clk
     - axi to set store
     - setup
     - 128
     - 0
     - 9381.31
   * - shift
     - SS
     - aclk to clk
     - axi to set store
     - hold
     - 167
     - 0
     - 125.18
   * - shift
     - SS
     - aclk to clk
     - port
     - hold
     - 3
     - 0
     - 130.81
   * - shift
     - SS
     - aclk to clk
     - reset
     - hold
     - 3
     - 0
     - 135.41
   * - shift
     - SS
     - clk to aclk
     - scan link
     - setup
     - 3
     - 0
     - 4766.06
   * - shift
     - SS
     - clk to aclk
     - reset
     - setup
     - 105
     - 0
     - 9282.30
   * - shift
     - SS
     - clk to aclk
     - set store to read data
     - setup
     - 4
     - 0
     - 9439.09
   * - shift
     - SS
     - clk to aclk
     - set store to read data
     - hold
     - 92
     - 0
     - 61.58
   * - shift
     - SS
     - clk to aclk
     - reset
     - hold
     - 17
     - 0
     - 72.66
   * - shift
     - SS
     - clk to aclk
     - scan link
     - hold
     - 3
     - 0
     - 4940.81
   * - shift
     - FF
     - aclk to clk
     - port
     - setup
     - 3
     - 0
     - 6744.15
   * - shift
     - FF
     - aclk to clk
     - reset
     - setup
     - 42
     - 0
     - 9554.97
   * - shift
     - FF
     - aclk to clk
     - axi to set store
     - setup
     - 128
     - 0
     - 9669.77
   * - shift
     - FF
     - aclk to clk
     - axi to set store
     - hold
     - 167
     - 5
     - -2.14
   * - shift
     - FF
     - aclk to clk
     - reset
     - hold
     - 3
     - 0
     - 5.03
   * - shift
     - FF
     - aclk to clk
     - port
     - hold
     - 3
     - 0
     - 23.97
   * - shift
     - FF
     - clk to aclk
     - scan link
     - setup
     - 3
     - 0
     - 4802.94
   * - shift
     - FF
     - clk to aclk
     - reset
     - setup
     - 105
     - 0
     - 9563.30
   * - shift
     - FF
     - clk to aclk
     - set store to read data
     - setup
     - 4
     - 0
     - 9663.88
   * - shift
     - FF
     - clk to aclk
     - set store to read data
     - hold
     - 93
     - 0
     - 1.95
   * - shift
     - FF
     - clk to aclk
     - reset
     - hold
     - 16
     - 0
     - 9.55
   * - shift
     - FF
     - clk to aclk
     - scan link
     - hold
     - 3
     - 0
     - 4949.19
