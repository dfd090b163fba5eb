set -u

build=build/model
threads=4
limit=300
mkdir -p $build

# NAME SOURCE SETTINGS [EXPECTED ERROR]
runs="
messages-epochs messages LINES=2,WAYS=1,EPOCHS=true
messages-ways messages LINES=3,WAYS=2,EPOCHS=false
pipeline pipeline CHECK_PROGRESS=false
pipeline-writes pipeline CHECK_PROGRESS=false,STAGING=2,TAG_ERRORS=0
pipeline-progress pipeline LINES=2,STAGING=2,TAG_ERRORS=2
pipeline-one-way pipeline LINES=2,WAYS=1,STAGING=2,TAG_ERRORS=2
"
broken="
messages-broken messages LINES=2,WAYS=1,EPOCHS=true,SKIP_VICTIM_CHECK=true latest value visible
pipeline-broken pipeline CHECK_PROGRESS=false,NO_W_FORWARD=true read returned a stale value
"

compile() {
    cp model/$2.m $build/$1.m || return 1
    for setting in $(echo "$3" | tr , ' '); do
        constant=${setting%%=*}
        value=${setting#*=}
        grep -q "^  $constant: " $build/$1.m || { echo "$1: no constant $constant"; return 1; }
        sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" $build/$1.m
    done
    rumur --threads $threads --deadlock-detection stuck $build/$1.m -o $build/$1.c || return 1
    cc -O2 -mcx16 -o $build/$1 $build/$1.c -lpthread
}

verify() {
    start=$(date +%s)
    timeout $limit ./$build/$1 > $build/$1.log 2>&1
    code=$?
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' $build/$1.log)
    echo "$1: exit $code, ${states:-no count}, $(( $(date +%s) - start )) s"
    return $code
}

# MODELS
status=0
echo "$runs" | while read name source settings; do
    [ -n "$name" ] || continue
    compile $name $source $settings || exit 1
    verify $name
    if [ $? -ne 0 ] || ! grep -q "No error found" $build/$name.log; then
        echo "$name: FAILED, see $build/$name.log"
        exit 1
    fi
done || status=1

# BROKEN VARIANTS
# Each must be caught by its own property, so a pass, a time-out or another
# error fails the target.
echo "$broken" | while read name source settings expected; do
    [ -n "$name" ] || continue
    compile $name $source $settings || exit 1
    verify $name
    if [ $? -eq 1 ] && grep -q "error(s) found" $build/$name.log \
        && grep -q "$expected" $build/$name.log; then
        echo "$name: caught: $expected"
    else
        echo "$name: FAILED, the fault was not caught"
        exit 1
    fi
done || status=1

exit $status
