[options]
mode @MODE@
multiclock @MULTICLOCK@

[engines]
@ENGINE@

[script]
read_rtlil miter.il
setundef -init -zero
prep -top miter

[files]
miter.il
