# The first row of every hold table of the macro turned positive
/timing_type : hold_rising/,/values/s/values("-0\.056,/values("0.056,/
