top_signoff_1,sign-off stopped by memory,,,,0,0,
