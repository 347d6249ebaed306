.. list-table:: Hot spots. Over a lane instance the drops of both levels are added, and the current density is that of the top's grid.
   :header-rows: 1

   * - Hot spot
     - Rail
     - Worst drop (mV)
     - At 1.25 times (mV)
     - Current density at 1.25 times (% of DC limit)
     - Layer
     - Instances
     - Power (mW)
   * - bank pair 0/1 band
     - VDD
     - 2.09
     - 2.61
     - 28.4
     - Metal1
     - 1083
     - 0.74
   * - bank pair 0/1 band
     - VSS
     - 1.79
     - 2.24
     - 10.6
     - Metal1
     - 1083
     - 0.74
   * - bank pair 2/3 band
     - VDD
     - 2.41
     - 3.01
     - 16.4
     - Metal1
     - 1500
     - 1.27
   * - bank pair 2/3 band
     - VSS
     - 2.43
     - 3.04
     - 12.9
     - Metal1
     - 1500
     - 1.27
   * - bank pair 4/5 band
     - VDD
     - 2.69
     - 3.36
     - 21.1
     - Metal1
     - 1149
     - 1.07
   * - bank pair 4/5 band
     - VSS
     - 2.49
     - 3.11
     - 19.1
     - Metal1
     - 1149
     - 1.07
   * - bank pair 6/7 band
     - VDD
     - 2.10
     - 2.62
     - 21.7
     - Metal1
     - 1066
     - 0.72
   * - bank pair 6/7 band
     - VSS
     - 1.87
     - 2.34
     - 14.8
     - Metal1
     - 1066
     - 0.72
   * - bank 0 worst piece (VDD Metal4)
     - VDD
     - 2.09
     - 2.61
     - 40.5
     - Metal4
     - 533
     - 2.57
   * - bank 0 worst piece (VDD Metal4)
     - VSS
     - 1.76
     - 2.20
     - 39.3
     - Metal4
     - 565
     - 2.60
   * - west strip
     - VDD
     - 2.06
     - 2.57
     - 1.6
     - Metal1
     - 390
     - 0.15
   * - west strip
     - VSS
     - 2.57
     - 3.21
     - 1.5
     - Metal1
     - 390
     - 0.15
   * - lane arithmetic
     - VDD
     - 0.47
     - 0.58
     - 27.3
     - Metal4
     - 21128
     - 29.53
   * - lane arithmetic
     - VSS
     - 0.51
     - 0.64
     - 20.4
     - Metal1
     - 21128
     - 29.53
   * - u_lane0 arithmetic
     - VDD
     - 4.21
     - 5.26
     - 5.4
     - TopVia2
     - 21128
     - 29.53
   * - u_lane0 arithmetic
     - VSS
     - 4.01
     - 5.01
     - 5.4
     - TopVia2
     - 21128
     - 29.53
   * - u_lane1 arithmetic
     - VDD
     - 4.70
     - 5.88
     - 2.7
     - TopMetal1
     - 21128
     - 29.53
   * - u_lane1 arithmetic
     - VSS
     - 4.56
     - 5.70
     - 2.6
     - TopMetal1
     - 21128
     - 29.53
   * - u_lane2 arithmetic
     - VDD
     - 4.68
     - 5.85
     - 4.2
     - TopMetal1
     - 21128
     - 29.53
   * - u_lane2 arithmetic
     - VSS
     - 4.53
     - 5.66
     - 4.0
     - TopMetal1
     - 21128
     - 29.53
   * - u_lane3 arithmetic
     - VDD
     - 3.89
     - 4.87
     - 9.5
     - TopMetal1
     - 21128
     - 29.53
   * - u_lane3 arithmetic
     - VSS
     - 3.83
     - 4.78
     - 9.2
     - TopMetal1
     - 21128
     - 29.53
