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
     - 82.12
   * - func
     - SS
     - aclk to clk
     - axi to set store
     - setup
     - 128
     - 0
     - 240.57
   * - func
     - SS
     - aclk to clk
     - axi to set store
     - hold
     - 167
     - 0
     - 132.81
   * - func
     - SS
     - aclk to clk
     - reset
     - hold
     - 3
     - 0
     - 153.32
   * - func
     - SS
     - clk to aclk
     - reset
     - setup
     - 105
     - 0
     - 155.87
   * - func
     - SS
     - clk to aclk
     - scan link
     - setup
     - 3
     - 0
     - 218.07
   * - func
     - SS
     - clk to aclk
     - set store to read data
     - setup
     - 4
     - 0
     - 308.44
   * - func
     - SS
     - clk to aclk
     - set store to read data
     - hold
     - 101
     - 0
     - 76.49
   * - func
     - SS
     - clk to aclk
     - reset
     - hold
     - 8
     - 0
     - 96.12
   * - func
     - SS
     - clk to aclk
     - scan link
     - hold
     - 3
     - 0
     - 393.01
   * - func
     - FF
     - aclk to clk
     - reset
     - setup
     - 42
     - 0
     - 460.68
   * - func
     - FF
     - aclk to clk
     - axi to set store
     - setup
     - 128
     - 0
     - 553.02
   * - func
     - FF
     - aclk to clk
     - axi to set store
     - hold
     - 167
     - 0
     - 6.05
   * - func
     - FF
     - aclk to clk
     - reset
     - hold
     - 3
     - 0
     - 10.62
   * - func
     - FF
     - clk to aclk
     - scan link
     - setup
     - 3
     - 0
     - 254.95
   * - func
     - FF
     - clk to aclk
     - reset
     - setup
     - 105
     - 0
     - 454.16
   * - func
     - FF
     - clk to aclk
     - set store to read data
     - setup
     - 4
     - 0
     - 552.63
   * - func
     - FF
     - clk to aclk
     - set store to read data
     - hold
     - 104
     - 0
     - 12.09
   * - func
     - FF
     - clk to aclk
     - reset
     - hold
     - 5
     - 0
     - 26.69
   * - func
     - FF
     - clk to aclk
     - scan link
     - hold
     - 3
     - 0
     - 401.28
   * - shift
     - SS
     - aclk to clk
     - port
     - setup
     - 3
     - 0
     - 6575.34
   * - shift
     - SS
     - aclk to clk
     - reset
     - setup
     - 42
     - 0
     - 9178.12
   * - shift
     - SS
     - aclk to clk
     - axi to set store
     - setup
     - 128
     - 0
     - 9336.57
   * - shift
     - SS
     - aclk to clk
     - port
     - hold
     - 3
     - 0
     - 130.49
   * - shift
     - SS
     - aclk to clk
     - axi to set store
     - hold
     - 167
     - 0
     - 132.81
   * - shift
     - SS
     - aclk to clk
     - reset
     - hold
     - 3
     - 0
     - 153.32
   * - shift
     - SS
     - clk to aclk
     - scan link
     - setup
     - 3
     - 0
     - 4766.07
   * - shift
     - SS
     - clk to aclk
     - reset
     - setup
     - 105
     - 0
     - 9251.87
   * - shift
     - SS
     - clk to aclk
     - set store to read data
     - setup
     - 4
     - 0
     - 9404.44
   * - shift
     - SS
     - clk to aclk
     - set store to read data
     - hold
     - 101
     - 0
     - 76.49
   * - shift
     - SS
     - clk to aclk
     - reset
     - hold
     - 8
     - 0
     - 96.12
   * - shift
     - SS
     - clk to aclk
     - scan link
     - hold
     - 3
     - 0
     - 4941.01
   * - shift
     - FF
     - aclk to clk
     - port
     - setup
     - 3
     - 0
     - 6746.17
   * - shift
     - FF
     - aclk to clk
     - reset
     - setup
     - 42
     - 0
     - 9556.68
   * - shift
     - FF
     - aclk to clk
     - axi to set store
     - setup
     - 128
     - 0
     - 9649.02
   * - shift
     - FF
     - aclk to clk
     - axi to set store
     - hold
     - 167
     - 0
     - 6.05
   * - shift
     - FF
     - aclk to clk
     - reset
     - hold
     - 3
     - 0
     - 10.62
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
     - 4802.95
   * - shift
     - FF
     - clk to aclk
     - reset
     - setup
     - 105
     - 0
     - 9550.16
   * - shift
     - FF
     - clk to aclk
     - set store to read data
     - setup
     - 4
     - 0
     - 9648.63
   * - shift
     - FF
     - clk to aclk
     - set store to read data
     - hold
     - 104
     - 0
     - 12.09
   * - shift
     - FF
     - clk to aclk
     - reset
     - hold
     - 5
     - 0
     - 26.69
   * - shift
     - FF
     - clk to aclk
     - scan link
     - hold
     - 3
     - 0
     - 4949.28
