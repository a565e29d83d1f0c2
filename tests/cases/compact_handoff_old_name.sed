# Gives the abstract's macro back the layout's own name, asity_pdec.
s/^MACRO asity_pdec_compact$/MACRO asity_pdec/
s/^\( *FOREIGN \)asity_pdec_compact /\1asity_pdec /
s/^END asity_pdec_compact$/END asity_pdec/
