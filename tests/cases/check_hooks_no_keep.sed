/^ *ddf_keep u_[A-Za-z0-9_]* *( *$/{
N
N
N
s/^\( *\)ddf_keep u_[A-Za-z0-9_]* *( *\n *\.in *(\([^)]*\)),\n *\.out *(\([^)]*\))\n *);/\1assign \3 = \2;/
}
