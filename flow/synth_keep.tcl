# a keep attribute on a register lands on its wire only, and opt_merge still merges the flop behind it
select -set kept_wires a:keep w:* %i
setattr -set keep 1 @kept_wires {%ci1:+[Q]} c:* %i
select -clear
